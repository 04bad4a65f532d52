// Lishui-ACQ: four-antenna UWB preamble acquisition and co-phasing block
module lishui_acq
  import acq_pkg::*;
#(
  parameter int CORR_COLUMNS = 12
) (
  // ADC, west edge
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [95:0] adc_data,
  input  logic        adc_valid,

  // AHB-Lite, north edge
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core clock and test, north edge
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  test_occ_sel,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // result, east edge
  output logic [47:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  // clock controllers and the hclk test mux
  logic core_clock;
  logic adc_clock;
  logic bus_clock;

  acq_occ #(.SELECT(2'b01)) u_occ_core (
    .clk_fast     (clk_core),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (core_clock)
  );

  acq_occ #(.SELECT(2'b10)) u_occ_adc (
    .clk_fast     (clk_adc),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (adc_clock)
  );

  acq_clock_mux u_bus_clock_mux (
    .clk_func     (hclk),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (bus_clock)
  );

  // reset synchronizers, one for each reset and each domain it reaches
  logic core_reset;
  logic core_adc_reset;
  logic core_bus_reset;
  logic adc_reset;
  logic adc_core_reset;
  logic bus_core_reset;

  acq_reset_sync u_core_reset (
    .clk     (core_clock),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  acq_reset_sync u_core_adc_reset (
    .clk     (core_clock),
    .reset_n (rst_adc_n),
    .reset   (core_adc_reset)
  );

  acq_reset_sync u_core_bus_reset (
    .clk     (core_clock),
    .reset_n (hresetn),
    .reset   (core_bus_reset)
  );

  acq_reset_sync u_adc_reset (
    .clk     (adc_clock),
    .reset_n (rst_adc_n),
    .reset   (adc_reset)
  );

  acq_reset_sync u_adc_core_reset (
    .clk     (adc_clock),
    .reset_n (rst_core_n),
    .reset   (adc_core_reset)
  );

  acq_reset_sync u_bus_core_reset (
    .clk     (bus_clock),
    .reset_n (rst_core_n),
    .reset   (bus_core_reset)
  );

  // either fast reset flushes the sample stream on both sides of the FIFO
  logic core_stream_reset;
  logic adc_stream_reset;

  assign core_stream_reset = core_reset | core_adc_reset;
  assign adc_stream_reset = adc_reset | adc_core_reset;

  // ingest and trim
  logic        word_valid;
  logic        word_ready;
  logic [95:0] word_data;
  logic        gap_pending;
  logic        gap_done;
  trim_t [3:0] trim;
  logic        trimmed_valid;
  logic [95:0] trimmed_data;

  acq_ingest u_ingest (
    .clk_adc     (adc_clock),
    .adc_reset   (adc_stream_reset),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .clk_core    (core_clock),
    .core_reset  (core_stream_reset),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .gap_pending (gap_pending),
    .gap_done    (gap_done)
  );

  acq_dc_trim u_dc_trim (
    .clk       (core_clock),
    .reset     (core_stream_reset),
    .trim      (trim),
    .in_valid  (word_valid & word_ready),
    .in_data   (word_data),
    .out_valid (trimmed_valid),
    .out_data  (trimmed_data)
  );

  // fold control and configuration by fold
  acq_config_t      config_pending;
  logic             config_new;
  logic             config_offer;
  logic             config_take;
  acq_config_t      config_process;
  logic             acq_enabled;
  logic             update_read_next;
  logic             update_valid;
  logic             update_first;
  logic [7:0]       update_address;
  logic [3:0][47:0] update_samples;
  logic             fold_bank;
  logic             fold_done;
  logic             process_busy;
  logic [15:0]      abort_count;

  acq_fold_ctrl u_fold_ctrl (
    .clk            (core_clock),
    .reset          (core_reset),
    .stream_reset   (core_stream_reset),
    .test_enable    (scan_en),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .gap_pending    (gap_pending),
    .gap_done       (gap_done),
    .trimmed_valid  (trimmed_valid),
    .trimmed_data   (trimmed_data),
    .config_pending (config_pending),
    .config_new     (config_new),
    .config_offer   (config_offer),
    .config_take    (config_take),
    .trim           (trim),
    .config_process (config_process),
    .enabled        (acq_enabled),
    .update_read_next (update_read_next),
    .update_valid   (update_valid),
    .update_first   (update_first),
    .update_address (update_address),
    .update_samples (update_samples),
    .fold_bank      (fold_bank),
    .fold_done      (fold_done),
    .process_busy   (process_busy),
    .abort_count    (abort_count)
  );

  // fold accumulators, one per antenna
  logic              corr_busy;
  logic              fold_read_enable;
  logic [7:0]        fold_read_address;
  logic [3:0][127:0] fold_read_data;

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_fold
    acq_fold u_fold (
      .clk            (core_clock),
      .reset          (core_stream_reset),
      .test_enable    (scan_en),
      .update_read_next (update_read_next),
      .update_valid   (update_valid),
      .update_first   (update_first),
      .update_address (update_address),
      .update_samples (update_samples[antenna]),
      .fold_bank      (fold_bank),
      .correlator_busy (corr_busy),
      .read_enable    (fold_read_enable),
      .read_address   (fold_read_address),
      .read_data      (fold_read_data[antenna])
    );
  end

  // correlator
  logic                   corr_done;
  logic                   corr_clock_enable;
  logic [1:0]             sample_slot;
  logic                   window_shift;
  logic [1:0]             tap;
  logic                   accumulate;
  logic                   pass_end;
  logic [4:0]             drain_column;
  logic [3:0][31:0]       drain_data;
  logic                   corr_chresp_enable_next;
  logic [1:0]             corr_chresp_enable;
  logic [1:0]             corr_chresp_write;
  logic [1:0][7:0]        corr_chresp_address;
  logic [1:0][255:0]      corr_chresp_write_data;
  logic [1:0][255:0]      chresp_read_data;
  logic                   lag_valid;
  logic [9:0]             lag_index;
  logic [3:0][31:0]       lag_data;

  acq_corr_seq #(.COLUMNS(CORR_COLUMNS)) u_corr_seq (
    .clk                (core_clock),
    .reset              (core_reset),
    .start              (fold_done),
    .code               (config_process.code),
    .busy               (corr_busy),
    .done               (corr_done),
    .clock_enable       (corr_clock_enable),
    .fold_read_enable   (fold_read_enable),
    .fold_read_address  (fold_read_address),
    .sample_slot        (sample_slot),
    .window_shift       (window_shift),
    .tap                (tap),
    .accumulate         (accumulate),
    .pass_end           (pass_end),
    .drain_column       (drain_column),
    .drain_data         (drain_data),
    .chresp_enable_next (corr_chresp_enable_next),
    .chresp_enable      (corr_chresp_enable),
    .chresp_write       (corr_chresp_write),
    .chresp_address     (corr_chresp_address),
    .chresp_write_data  (corr_chresp_write_data),
    .chresp_read_data   (chresp_read_data),
    .lag_valid          (lag_valid),
    .lag_index          (lag_index),
    .lag_data           (lag_data)
  );

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_corr
    acq_corr #(.COLUMNS(CORR_COLUMNS)) u_corr (
      .clk          (core_clock),
      .reset        (core_reset),
      .clock_enable (corr_clock_enable),
      .test_enable  (scan_en),
      .fold_data    (fold_read_data[antenna]),
      .sample_slot  (sample_slot),
      .window_shift (window_shift),
      .tap          (tap),
      .accumulate   (accumulate),
      .pass_end     (pass_end),
      .drain_column (drain_column),
      .drain_data   (drain_data[antenna])
    );
  end

  // co-phasing estimator
  logic          estimate_busy;
  logic          estimate_done;
  weight_t [3:0] weight;
  logic [1:0]    strongest;

  acq_cophase u_cophase (
    .clk         (core_clock),
    .reset       (core_reset),
    .test_enable (scan_en),
    .fold_start  (fold_done),
    .lag_valid   (lag_valid),
    .lag_index   (lag_index),
    .lag_data    (lag_data),
    .corr_done   (corr_done),
    .antenna_enable (config_process.antenna_enable),
    .busy        (estimate_busy),
    .done        (estimate_done),
    .weight      (weight),
    .strongest   (strongest)
  );

  // result port
  // rst_core_n reaches the core two or three edges late through its synchronizer, so the pin itself closes the
  // port on both sides. No word is offered or taken on an edge where rst_core_n is low, power-up included.
  logic result_valid;
  logic result_ready;

  assign res_valid = result_valid & rst_core_n;
  assign result_ready = res_ready & rst_core_n;

  // combiner and detector
  logic        detect_busy;
  logic        detect_chresp_enable_next;
  logic        detect_chresp_enable;
  logic [7:0]  detect_chresp_address;
  result_t     last_result;
  logic        result_seen;
  logic [15:0] result_count;
  logic [15:0] drop_count;
  logic        result_full;

  acq_detect u_detect (
    .clk            (core_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .start          (estimate_done),
    .settings       (config_process.detect),
    .weight         (weight),
    .strongest      (strongest),
    .busy           (detect_busy),
    .chresp_enable_next (detect_chresp_enable_next),
    .chresp_enable  (detect_chresp_enable),
    .chresp_address (detect_chresp_address),
    .chresp_read_data (chresp_read_data),
    .res_data       (res_data),
    .res_valid      (result_valid),
    .res_ready      (result_ready),
    .last_result    (last_result),
    .result_seen    (result_seen),
    .result_count   (result_count),
    .drop_count     (drop_count),
    .spare_valid    (result_full)
  );

  assign process_busy = corr_busy | estimate_busy | detect_busy;

  // channel-response memories: the correlator writes them, the detector reads them after it
  for (genvar bank = 0; bank < 2; bank++) begin : g_chresp
    logic clock_enable;
    logic enable;

    // Either port's next enable opens the clock, whichever of them the mux
    // then passes. The clock stays open through a reset.
    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        clock_enable <= 1'b1;
      end else begin
        clock_enable <= corr_chresp_enable_next | detect_chresp_enable_next;
      end
    end

    assign enable = corr_busy ? corr_chresp_enable[bank] : detect_chresp_enable;

    acq_chresp_ram u_chresp_ram (
      .clk          (core_clock),
      .clock_enable (clock_enable),
      .test_enable  (scan_en),
      .enable       (enable),
      .write_enable (corr_busy & corr_chresp_write[bank]),
      .address      (corr_busy ? corr_chresp_address[bank] : detect_chresp_address),
      .write_data   (corr_chresp_write_data[bank]),
      .read_data    (chresp_read_data[bank])
    );

    assert property (@(posedge core_clock) disable iff (core_reset) !enable || clock_enable);
  end

  // registers and status
  acq_status_t status;

  assign status.result_full = result_full;
  assign status.enabled = acq_enabled;
  assign status.busy = process_busy;
  assign status.abort_count = abort_count;
  assign status.drop_count = drop_count;
  assign status.result_count = result_count;
  assign status.result_seen = result_seen;
  assign status.last_result = last_result;
  assign status.strongest = strongest;
  assign status.weight = weight;

  acq_regs u_regs (
    .hclk           (bus_clock),
    .hresetn        (hresetn),
    .bus_core_reset (bus_core_reset),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .clk_core       (core_clock),
    .core_reset     (core_reset),
    .core_bus_reset (core_bus_reset),
    .test_enable    (scan_en),
    .config_pending (config_pending),
    .config_new     (config_new),
    .config_offer   (config_offer),
    .config_take    (config_take),
    .status         (status)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
