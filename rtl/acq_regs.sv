// AHB-Lite register file with the configuration and status transfers between hclk and clk_core.
// The configuration registers go to the core as one set by a four-phase request and acknowledge handshake, and a
// write to them waits with hreadyout low while the request is up, so the core always captures a stable set.
// The core holds a captured set for four cycles before it replaces the pending one, so an hresetn that raced the
// capture clears it first. A status snapshot comes back by the same kind of handshake and feeds the read-only
// registers.
module acq_regs
  import acq_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bus_core_reset,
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
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_bus_reset,
  input  logic        test_enable,
  output acq_config_t config_pending,
  output logic        config_new,
  output logic        config_offer,
  input  logic        config_take,
  input  acq_status_t status
);

  // word addresses, haddr[11:2]
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_CFAR         = 10'h003;
  localparam logic [9:0] WORD_THRESHOLD    = 10'h004;
  localparam logic [9:0] WORD_TRIM_FIRST   = 10'h008;
  localparam logic [9:0] WORD_TRIM_LAST    = 10'h00B;
  localparam logic [9:0] WORD_CODE_FIRST   = 10'h010;
  localparam logic [9:0] WORD_CODE_LAST    = 10'h017;
  localparam logic [9:0] WORD_WEIGHT_FIRST = 10'h020;
  localparam logic [9:0] WORD_WEIGHT_LAST  = 10'h023;
  localparam logic [9:0] WORD_RESULT_LO    = 10'h024;
  localparam logic [9:0] WORD_RESULT_HI    = 10'h025;
  localparam logic [9:0] WORD_RESULT_COUNT = 10'h028;
  localparam logic [9:0] WORD_ABORT_COUNT  = 10'h029;
  localparam logic [9:0] WORD_DROP_COUNT   = 10'h02A;

  // block code "ACQ" and the register interface's revision
  localparam logic [31:0] ID_VALUE = 32'h41435103;

  // peak threshold 0x40, window 32, scale 6.0, guard 2, train 2 (T = 8)
  localparam detect_config_t DETECT_DEFAULT = {16'h0040, 7'd32, 8'd48, 3'd2, 2'd2};

  localparam acq_config_t CONFIG_DEFAULT = {4'b1111, 1'b0, 48'h0, 254'h0, DETECT_DEFAULT};

  function automatic logic config_word(input logic [9:0] word);
    return (word == WORD_CTRL)
         | (word == WORD_CFAR)
         | (word == WORD_THRESHOLD)
         | (word >= WORD_TRIM_FIRST && word <= WORD_TRIM_LAST)
         | (word >= WORD_CODE_FIRST && word <= WORD_CODE_LAST);
  endfunction

  assign hresp = 1'b0;

  // hclk side resets
  // A reset of either side clears both ends of each handshake.
  logic handshake_reset;

  assign handshake_reset = ~hresetn | bus_core_reset;

  // address phase
  logic transfer;
  logic write_request;

  assign transfer = hsel & hready & htrans[1];
  assign write_request = hwrite & (hsize == 3'd2) & config_word(haddr[11:2]);

  // data phase
  logic       write_pending;
  logic       write_pending_next;
  logic [9:0] write_word;
  logic       write_commit;

  assign write_commit = write_pending & hreadyout;
  assign write_pending_next = transfer ? write_request : (write_pending & ~write_commit);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_word <= haddr[11:2];
    end
  end

  // configuration registers
  acq_config_t  config_registers;
  acq_config_t  config_next;
  trim_t [3:0]  trim_written;
  logic [255:0] code_written;

  always_comb begin
    config_next = config_registers;
    trim_written = config_registers.trim;
    code_written = {2'b00, config_registers.code};

    if (write_commit) begin
      if (write_word == WORD_CTRL) begin
        config_next.enable = hwdata[0];
        config_next.antenna_enable = hwdata[7:4];
      end

      if (write_word == WORD_CFAR) begin
        config_next.detect.train = hwdata[1:0];
        config_next.detect.guard = hwdata[6:4];
        config_next.detect.scale = hwdata[15:8];
        config_next.detect.window = hwdata[22:16];
      end

      if (write_word == WORD_THRESHOLD) begin
        config_next.detect.peak_threshold = hwdata[15:0];
      end

      if (write_word >= WORD_TRIM_FIRST && write_word <= WORD_TRIM_LAST) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          if (write_word[1:0] == 2'(antenna)) begin
            trim_written[antenna] = {hwdata[13:8], hwdata[5:0]};
          end
        end
        config_next.trim = trim_written;
      end

      if (write_word >= WORD_CODE_FIRST && write_word <= WORD_CODE_LAST) begin
        // Decoded word by word rather than by a variable part-select, whose word-level
        // netlist Verilator read back wrongly.
        for (int word = 0; word < 8; word++) begin
          if (write_word[2:0] == 3'(word)) begin
            code_written[32 * word +: 32] = hwdata;
          end
        end
        config_next.code = code_written[253:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_registers <= CONFIG_DEFAULT;
    end else begin
      config_registers <= config_next;
    end
  end

  // configuration request
  logic config_request;
  logic config_request_next;
  logic config_acknowledge;
  logic config_acknowledge_bus;
  logic config_changed;
  logic config_start;
  logic config_busy;

  acq_sync u_config_acknowledge_sync (
    .clk (hclk),
    .in  (config_acknowledge),
    .out (config_acknowledge_bus)
  );

  // A transfer never starts on the edge that commits a write, so the set is stable a whole hclk cycle
  // before the request rises.
  assign config_start = config_changed & ~config_request & ~config_acknowledge_bus & ~write_commit;

  always_comb begin
    config_request_next = config_request;

    if (handshake_reset) begin
      config_request_next = 1'b0;
    end else if (config_start) begin
      config_request_next = 1'b1;
    end else if (config_acknowledge_bus) begin
      config_request_next = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    config_request <= config_request_next;
  end

  // A reset of either side marks the set changed, so the core gets the defaults after hresetn and the
  // whole set again after its own reset.
  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      config_changed <= 1'b1;
    end else begin
      config_changed <= write_commit | (config_changed & ~config_start);
    end
  end

  assign config_busy = config_changed | config_request | config_acknowledge_bus;

  // wait states
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= ~(write_pending_next & config_request_next);
    end
  end

  // status arrival
  acq_status_t status_snapshot;
  acq_status_t status_registers;
  logic        status_request;
  logic        status_request_bus;
  logic        status_acknowledge;
  logic        status_arrival;

  acq_sync u_status_request_sync (
    .clk (hclk),
    .in  (status_request),
    .out (status_request_bus)
  );

  assign status_arrival = status_request_bus & ~status_acknowledge;

  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_bus;
    end
  end

  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      status_registers <= '0;
    end else if (status_arrival) begin
      status_registers <= status_snapshot;
    end
  end

  // read data
  // Reads see config_next, so a read right behind a write to the same register returns the new value.
  logic [9:0]    read_word;
  logic [31:0]   read_value;
  logic [255:0]  code_read;
  trim_t [3:0]   trim_shown;
  trim_t         trim_read;
  weight_t [3:0] weight_shown;
  weight_t       weight_read;

  assign read_word = haddr[11:2];
  assign code_read = {2'b00, config_next.code};
  assign trim_shown = config_next.trim;
  assign trim_read = trim_shown[read_word[1:0]];
  assign weight_shown = status_registers.weight;
  assign weight_read = weight_shown[read_word[1:0]];

  always_comb begin
    read_value = '0;

    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end

    if (read_word == WORD_CTRL) begin
      read_value[0] = config_next.enable;
      read_value[7:4] = config_next.antenna_enable;
    end

    if (read_word == WORD_STATUS) begin
      read_value[0] = status_registers.enabled;
      read_value[1] = status_registers.busy;
      read_value[2] = config_busy;
      read_value[3] = bus_core_reset;
      read_value[4] = status_registers.result_full;
    end

    if (read_word == WORD_CFAR) begin
      read_value[1:0] = config_next.detect.train;
      read_value[6:4] = config_next.detect.guard;
      read_value[15:8] = config_next.detect.scale;
      read_value[22:16] = config_next.detect.window;
    end

    if (read_word == WORD_THRESHOLD) begin
      read_value[15:0] = config_next.detect.peak_threshold;
    end

    if (read_word >= WORD_TRIM_FIRST && read_word <= WORD_TRIM_LAST) begin
      read_value[5:0] = trim_read.i;
      read_value[13:8] = trim_read.q;
    end

    if (read_word >= WORD_CODE_FIRST && read_word <= WORD_CODE_LAST) begin
      for (int word = 0; word < 8; word++) begin
        if (read_word[2:0] == 3'(word)) begin
          read_value = code_read[32 * word +: 32];
        end
      end
    end

    if (read_word >= WORD_WEIGHT_FIRST && read_word <= WORD_WEIGHT_LAST) begin
      read_value[11:0] = weight_read.i;
      read_value[27:16] = weight_read.q;
    end

    if (read_word == WORD_RESULT_LO) begin
      read_value = status_registers.last_result[31:0];
    end

    if (read_word == WORD_RESULT_HI) begin
      read_value[15:0] = status_registers.last_result[47:32];
      read_value[31] = status_registers.result_seen;
    end

    if (read_word == WORD_RESULT_COUNT) begin
      read_value[15:0] = status_registers.result_count;
    end

    if (read_word == WORD_ABORT_COUNT) begin
      read_value[15:0] = status_registers.abort_count;
    end

    if (read_word == WORD_DROP_COUNT) begin
      read_value[15:0] = status_registers.drop_count;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer & ~hwrite) begin
      hrdata <= read_value;
    end
  end

  // core side resets
  logic core_handshake_reset;

  assign core_handshake_reset = core_reset | core_bus_reset;

  // configuration capture
  logic        config_request_core;
  logic        config_capture;
  acq_config_t config_captured;
  logic [3:0]  config_settle;

  acq_sync u_config_request_sync (
    .clk (clk_core),
    .in  (config_request),
    .out (config_request_core)
  );

  assign config_capture = ~core_handshake_reset & config_request_core & ~config_acknowledge;

  always_ff @(posedge clk_core) begin
    if (core_handshake_reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (config_capture) begin
      config_captured <= config_registers;
    end
  end

  // The captured set waits four cycles before it replaces the pending one. An hresetn that changed the registers
  // during the capture reaches core_bus_reset within three cycles and drops the set. Until then the older set
  // stays pending and can still be taken, and a take on the edge where the new set moves in takes the older one.
  always_ff @(posedge clk_core) begin
    if (core_handshake_reset) begin
      config_settle <= '0;
    end else if (config_capture) begin
      config_settle <= 4'b0001;
    end else begin
      config_settle <= {config_settle[2:0], 1'b0};
    end
  end

  assign config_offer = config_settle[3];

  // The pending set loads only when config_settle[3] is high, so that flop is the gate's enable.
  logic pending_clock;

  acq_clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (config_settle[3]),
    .test_enable (test_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    config_pending <= config_captured;
  end

  always_ff @(posedge clk_core) begin
    if (core_handshake_reset) begin
      config_new <= 1'b0;
    end else if (config_settle[3]) begin
      config_new <= 1'b1;
    end else if (config_take) begin
      config_new <= 1'b0;
    end
  end

  // status snapshot
  logic status_acknowledge_core;
  logic status_capture;

  acq_sync u_status_acknowledge_sync (
    .clk (clk_core),
    .in  (status_acknowledge),
    .out (status_acknowledge_core)
  );

  // The snapshot is frozen during a reset, since the hclk side may still be taking it.
  assign status_capture = ~core_handshake_reset & ~status_request & ~status_acknowledge_core;

  always_ff @(posedge clk_core) begin
    if (core_handshake_reset) begin
      status_request <= 1'b0;
    end else if (status_capture) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (status_capture) begin
      status_snapshot <= status;
    end
  end

endmodule
