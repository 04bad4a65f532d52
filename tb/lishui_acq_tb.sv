// Lishui-ACQ top-level testbench
module lishui_acq_tb;

  // bench timing in ns
  localparam real ADC_PERIOD = 2.0032;
  localparam real BUS_PERIOD = 5.0;
  localparam real BUS_DRIVE = 1.0;

  // stream sizes
  localparam int FOLD_PAIRS = 8128;
  localparam int SYMBOL_PAIRS = 508;
  localparam int LAGS = 1016;
  localparam int MAX_LINES = 131072;
  localparam int MAX_RESULTS = 64;
  localparam int MAX_WRITES = 64;
  localparam int MAX_FOLD_WRITES = 64;
  localparam int HISTORY = 8192;
  localparam int CASE_SLOTS = 5;
  localparam int CHANGE_SLOT = 5;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CFAR = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_TRIM0 = 12'h020;
  localparam logic [11:0] REG_CODE0 = 12'h040;
  localparam logic [11:0] REG_CODE7 = 12'h05C;
  localparam logic [11:0] REG_WEIGHT0 = 12'h080;
  localparam logic [11:0] REG_RESULT_LO = 12'h090;
  localparam logic [11:0] REG_RESULT_HI = 12'h094;
  localparam logic [11:0] REG_RESULT_COUNT = 12'h0A0;
  localparam logic [11:0] REG_ABORT_COUNT = 12'h0A4;
  localparam logic [11:0] REG_DROP_COUNT = 12'h0A8;

  localparam logic [31:0] ID_VALUE = 32'h4143_5103;
  localparam logic [31:0] CTRL_DEFAULT = 32'hF0;
  localparam logic [31:0] CTRL_ENABLE = 32'hF1;
  localparam logic [31:0] STATUS_ENABLED = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CONFIG_BUSY = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
  localparam logic [31:0] STATUS_RESULT_FULL = 32'h10;
  localparam logic [31:0] STATUS_ALL = 32'h1F;

  // every sample at I = +31, Q = -32, far from any case's data
  localparam logic [95:0] POISON = {8{12'h81F}};

  localparam logic [11:0] UNMAPPED [7] = '{12'h014, 12'h030, 12'h060, 12'h098, 12'h0AC, 12'h100, 12'hFFC};

  // ports
  logic        clk_core = 0;
  logic        clk_adc = 0;
  logic        hclk = 0;
  logic        clk_scan = 0;
  logic        rst_core_n = 0;
  logic        rst_adc_n = 0;
  logic        hresetn = 0;
  logic [95:0] adc_data = '0;
  logic        adc_valid = 0;
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [1:0]  test_occ_sel = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [47:0] res_data;
  logic        res_valid;
  logic        res_ready = 0;

  // single slave, so the bus is ready when the block is
  assign hready = hreadyout;

  lishui_acq dut (
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready)
  );

  // run settings
  string   test_name = "";
  string   case_folder = "tests/cases/";
  int      seed = 1;
  real     core_period = 1.0;
  realtime core_reset_length = 18.0;
  realtime adc_reset_length = 9.01;
  bit      clocks_armed = 0;
  bit      monitor_on = 0;
  realtime deadline = 200000.0;

  // verdict
  int    error_count = 0;
  string first_error = "";

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 40)
      finish_run();
  endtask

  task automatic stop(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > deadline)
        stop($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    end
  end

  // xorshift, so a seed gives the same run on every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic realtime random_time(input realtime span);
    return span * real'(random_word() % 1000) / 1000.0;
  endfunction

  // clocks, with ports sampled just ahead of a rising edge and driven on the falling edge
  longint      core_cycle = 0;
  longint      adc_edges = 0;
  realtime     last_adc_edge = 0;
  bit          bus_ready_at_edge = 0;
  logic [31:0] bus_data_at_edge = '0;
  realtime     clock_phase [3] = '{0.25, 0.6, 1.3};

  // set while test mode keeps clk_adc from the ADC flops, so the source waits too
  bit          adc_frozen = 0;

  initial begin : core_clock
    realtime next_edge;
    wait (clocks_armed);
    next_edge = clock_phase[0];
    #(next_edge);
    forever begin
      core_cycle++;
      sample_reset_port();
      sample_result_port();
      clk_core = 1;
      next_edge += core_period / 2;
      #(next_edge - $realtime);
      clk_core = 0;
      check_reset_port();
      drive_ready();
      next_edge += core_period / 2;
      #(next_edge - $realtime);
    end
  end

  // edges fall on the 1 ps grid, so the period alternates and averages 2.0032 ns
  initial begin : adc_clock
    realtime next_edge;
    wait (clocks_armed);
    next_edge = clock_phase[1];
    #(next_edge);
    forever begin
      if (!adc_frozen) begin
        adc_edges++;
        last_adc_edge = $realtime;
        record_adc_edge();
      end
      clk_adc = 1;
      next_edge += ADC_PERIOD / 2;
      #(next_edge - $realtime);
      clk_adc = 0;
      if (!adc_frozen)
        drive_adc();
      next_edge += ADC_PERIOD / 2;
      #(next_edge - $realtime);
    end
  end

  // hclk edges since rst_core_n last changed, for the STATUS.CORE_RESET check
  int          core_low_edges = 0;
  int          core_high_edges = 0;

  initial begin : bus_clock
    realtime next_edge;
    wait (clocks_armed);
    next_edge = clock_phase[2];
    #(next_edge);
    forever begin
      bus_ready_at_edge = hreadyout;
      bus_data_at_edge = hrdata;
      core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
      core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
      if (monitor_on && hresetn && hresp !== 1'b0)
        fail("hresp is not OKAY");
      hclk = 1;
      next_edge += BUS_PERIOD / 2;
      #(next_edge - $realtime);
      hclk = 0;
      next_edge += BUS_PERIOD / 2;
      #(next_edge - $realtime);
    end
  end

  // result port monitor
  logic [47:0] result_words [$];
  longint      result_cycles [$];
  bit          result_held = 0;
  logic [47:0] held_word = '0;
  realtime     core_reset_assert = -1.0e9;
  realtime     core_reset_release = -1.0e9;
  bit          reset_valid_reported = 0;

  // last clk_core edge at which a word may have been held back, for the RESULT_FULL rule
  realtime     last_hold = -1.0e9;

  task automatic sample_result_port();
    bit settling;
    if (test_mode || (res_valid !== 1'b0 && res_ready !== 1'b1))
      last_hold = $realtime;
    if (!monitor_on || test_mode)
      return;
    if (res_valid && res_ready) begin
      result_words.push_back(res_data);
      result_cycles.push_back(core_cycle);
    end

    // synchronized reset reaches the port within four edges
    if (!rst_core_n && $realtime > core_reset_assert + 4.5 * core_period && res_valid && !reset_valid_reported) begin
      fail("res_valid is high while rst_core_n holds the core");
      reset_valid_reported = 1;
    end

    settling = !rst_core_n || $realtime < core_reset_release + 4.0 * core_period;
    if (!settling && result_held && !res_valid)
      fail("res_valid fell before res_ready took the word");
    if (!settling && result_held && res_valid && res_data !== held_word)
      fail($sformatf("res_data changed from %012h to %012h while waiting for res_ready", held_word, res_data));
    result_held = !settling && res_valid && !res_ready;
    held_word = res_data;
  endtask

  // result port under rst_core_n, from time 0
  // The edge is judged half a cycle later, so that an rst_core_n change in the same time step as the
  // edge is known whichever process ran first. Such an edge is left out, because the block may see
  // either level there.
  realtime     core_pin_time = -1.0;
  realtime     port_edge_time = -1.0;
  bit          port_reset_low = 0;
  logic        port_valid;
  logic        port_ready;
  logic [47:0] port_data;
  bit          reset_open = 0;
  int          reset_edges = 0;
  int          reset_valid_edges = 0;
  int          first_reset_transfer = 0;

  always @(rst_core_n)
    core_pin_time = $realtime;

  task automatic sample_reset_port();
    port_edge_time = $realtime;
    port_reset_low = rst_core_n !== 1'b1;
    port_valid = res_valid;
    port_ready = res_ready;
    port_data = res_data;
  endtask

  task automatic check_reset_port();
    if (test_mode || core_pin_time == port_edge_time)
      return;
    if (!port_reset_low) begin
      reset_open = 0;
      return;
    end
    if (!reset_open) begin
      reset_open = 1;
      reset_edges = 0;
      reset_valid_edges = 0;
      first_reset_transfer = 0;
    end
    reset_edges++;
    if (port_valid !== 1'b0)
      reset_valid_edges++;
    if (port_valid === 1'b1 && port_ready === 1'b1) begin
      if (first_reset_transfer == 0)
        first_reset_transfer = reset_edges;
      fail($sformatf("res_data %012h transfers on clk_core edge %0d with rst_core_n low", port_data, reset_edges));
    end else if (port_valid !== 1'b0) begin
      fail($sformatf("res_valid is %b on clk_core edge %0d with rst_core_n low", port_valid, reset_edges));
    end
  endtask

  // res_ready: 0 low, 1 high, 2 random
  int ready_mode = 1;

  task automatic drive_ready();
    logic [31:0] draw;
    if (ready_mode == 2) begin
      draw = random_word();
      res_ready = draw[1:0] == 2'b00;
    end else begin
      res_ready = ready_mode == 1;
    end
  endtask

  // case data
  logic [103:0] adc_lines [MAX_LINES];
  logic [47:0]  expect_words [CASE_SLOTS][MAX_RESULTS];
  int           expect_count [CASE_SLOTS];
  logic [31:0]  config_words [CASE_SLOTS + 1][2 * MAX_WRITES];
  int           config_count [CASE_SLOTS + 1];
  int           case_start [CASE_SLOTS];
  int           case_length [CASE_SLOTS];
  int           weight_i [CASE_SLOTS][MAX_RESULTS][4];
  int           weight_q [CASE_SLOTS][MAX_RESULTS][4];
  bit           weight_known [CASE_SLOTS][MAX_RESULTS];

  task automatic load_writes(input int slot, input string path);
    logic [31:0] buffer [2 * MAX_WRITES];
    for (int k = 0; k < 2 * MAX_WRITES; k++)
      buffer[k] = '1;
    $readmemh(path, buffer);
    config_count[slot] = 0;
    while (config_count[slot] < MAX_WRITES && buffer[2 * config_count[slot]] != '1) begin
      config_words[slot][2 * config_count[slot]] = buffer[2 * config_count[slot]];
      config_words[slot][2 * config_count[slot] + 1] = buffer[2 * config_count[slot] + 1];
      config_count[slot]++;
    end
    if (config_count[slot] == 0)
      stop($sformatf("no register writes in %s", path));
  endtask

  // writes meant for later folds, as fold, address and data
  int           fold_write_count = 0;
  int           fold_write_fold [MAX_FOLD_WRITES];
  logic [11:0]  fold_write_address [MAX_FOLD_WRITES];
  logic [31:0]  fold_write_data [MAX_FOLD_WRITES];

  task automatic load_fold_writes(input string path);
    logic [31:0] buffer [3 * MAX_FOLD_WRITES];
    for (int k = 0; k < 3 * MAX_FOLD_WRITES; k++)
      buffer[k] = '1;
    $readmemh(path, buffer);
    fold_write_count = 0;
    while (fold_write_count < MAX_FOLD_WRITES && buffer[3 * fold_write_count] != '1) begin
      fold_write_fold[fold_write_count] = int'(buffer[3 * fold_write_count]);
      fold_write_address[fold_write_count] = buffer[3 * fold_write_count + 1][11:0];
      fold_write_data[fold_write_count] = buffer[3 * fold_write_count + 2];
      fold_write_count++;
    end
    if (fold_write_count == 0)
      stop($sformatf("no register writes in %s", path));
  endtask

  task automatic load_info(input int slot, input string path);
    int    file;
    int    fields;
    int    fold;
    int    strongest;
    int    shift;
    int    values [8];
    string line;
    for (int k = 0; k < MAX_RESULTS; k++)
      weight_known[slot][k] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      stop($sformatf("cannot read %s", path));
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      fields = $sscanf(line, "fold %d: strongest %d, shift %d, weights (%d,%d) (%d,%d) (%d,%d) (%d,%d)",
                       fold, strongest, shift, values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6], values[7]);
      if (fields == 11 && fold >= 0 && fold < MAX_RESULTS) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          weight_i[slot][fold][antenna] = values[2 * antenna];
          weight_q[slot][fold][antenna] = values[2 * antenna + 1];
        end
        weight_known[slot][fold] = 1;
      end
    end
    $fclose(file);
  endtask

  function automatic int known_weights(input int slot);
    int count;
    count = 0;
    for (int k = 0; k < MAX_RESULTS; k++)
      count += int'(weight_known[slot][k]);
    return count;
  endfunction

  // each slot follows the one before it in the stream, so cases run back to back
  task automatic load_case(input int slot, input string name);
    string       folder;
    logic [47:0] buffer [MAX_RESULTS];
    int          start;
    int          length;
    folder = {case_folder, name, "/"};
    start = slot == 0 ? 0 : case_start[slot - 1] + case_length[slot - 1];
    for (int line = start; line < MAX_LINES; line++)
      adc_lines[line] = 104'd1 << 103;
    $readmemh({folder, "adc.hex"}, adc_lines, start);
    length = 0;
    while (start + length < MAX_LINES && !adc_lines[start + length][103])
      length++;
    if (length == 0)
      stop($sformatf("no ADC lines in %sadc.hex", folder));
    case_start[slot] = start;
    case_length[slot] = length;

    for (int k = 0; k < MAX_RESULTS; k++)
      buffer[k] = '1;
    $readmemh({folder, "expect.hex"}, buffer);
    expect_count[slot] = 0;
    while (expect_count[slot] < MAX_RESULTS && buffer[expect_count[slot]] != '1) begin
      expect_words[slot][expect_count[slot]] = buffer[expect_count[slot]];
      expect_count[slot]++;
    end
    if (expect_count[slot] == 0)
      stop($sformatf("no results in %sexpect.hex", folder));

    load_writes(slot, {folder, "config.hex"});
    load_info(slot, {folder, "info.txt"});
    $display("case %s: %0d ADC lines, %0d results, %0d register writes, weights of %0d folds", name, length,
             expect_count[slot], config_count[slot], known_weights(slot));
  endtask

  // the periodic checks need a case that repeats every symbol, with the same result for every fold
  task automatic check_periodic_case();
    for (int line = SYMBOL_PAIRS; line < case_length[0]; line++)
      if (adc_lines[line] != adc_lines[line % SYMBOL_PAIRS])
        stop($sformatf("periodic case: line %0d differs from line %0d", line, line % SYMBOL_PAIRS));
    for (int k = 1; k < expect_count[0]; k++)
      if (expect_words[0][k][38:0] != expect_words[0][0][38:0])
        stop("periodic case: results differ between folds");
  endtask

  // ADC source and its record
  bit      stream_on = 0;
  bit      stream_wrap = 0;
  int      stream_first = 0;
  int      stream_end = 0;
  int      stream_position = 0;
  bit      poison_on = 0;
  int      gap_left = 0;
  longint  gap_at = -1;
  int      gap_request_length = 0;
  longint  gap_edge = 0;
  int      offered_line = -1;
  longint  stream_pairs = 0;
  longint  fold_end_cycles [$];
  realtime fold_end_times [$];
  int      history_line [HISTORY];
  int      window_lines [$];

  // what this edge delivers: a case line, -1 for no pair, -2 for poison
  task automatic record_adc_edge();
    history_line[int'(adc_edges % HISTORY)] = adc_valid ? offered_line : -1;
    if (adc_valid && offered_line >= 0) begin
      stream_pairs++;
      if (stream_pairs % FOLD_PAIRS == 0) begin
        fold_end_cycles.push_back(core_cycle);
        fold_end_times.push_back($realtime);
      end
    end
  endtask

  task automatic drive_adc();
    if (gap_at >= 0 && stream_pairs == gap_at) begin
      gap_left = gap_request_length;
      gap_at = -1;
      gap_edge = adc_edges + 1;
    end

    if (gap_left > 0) begin
      gap_left--;
      adc_valid = 0;
      adc_data = {random_word(), random_word(), random_word()};
      offered_line = -1;
    end else if (poison_on) begin
      adc_valid = 1;
      adc_data = POISON;
      offered_line = -2;
    end else if (stream_on && stream_position < stream_end) begin
      adc_valid = adc_lines[stream_position][96];
      adc_data = adc_lines[stream_position][95:0];
      offered_line = stream_position;
      stream_position++;
      if (stream_wrap && stream_position == stream_end)
        stream_position = stream_first;
    end else begin
      adc_valid = 0;
      adc_data = {random_word(), random_word(), random_word()};
      offered_line = -1;
    end
  endtask

  task automatic start_stream(input int first, input int last, input bit wrap);
    stream_first = first;
    stream_end = last;
    stream_position = first;
    stream_wrap = wrap;
    stream_pairs = 0;
    fold_end_cycles.delete();
    fold_end_times.delete();
    stream_on = 1;
  endtask

  task automatic wait_pairs(input longint count);
    while (stream_pairs < count)
      @(posedge clk_adc);
  endtask

  // a gap of length cycles once count pairs have gone out
  task automatic request_gap(input longint count, input int length);
    gap_request_length = length;
    gap_at = count;
    while (gap_at >= 0)
      @(posedge clk_adc);
  endtask

  // the lines delivered by count edges from first_edge on
  task automatic capture_window(input longint first_edge, input int count);
    window_lines.delete();
    while (adc_edges < first_edge + count)
      @(posedge clk_adc);
    for (longint index = first_edge; index < first_edge + count; index++)
      window_lines.push_back(history_line[int'(index % HISTORY)]);
  endtask

  // after a release, the next pair goes out at once unless the falling edge is still to come
  task automatic resume_stream();
    poison_on = 0;
    if ($realtime - last_adc_edge >= ADC_PERIOD / 2)
      drive_adc();
  endtask

  // AHB master, one transfer at a time
  realtime     bus_ready_time = -1.0;
  logic [31:0] shadow [64];

  function automatic bit is_config_register(input logic [11:0] address);
    return address == REG_CTRL || address == REG_CFAR || address == REG_THRESHOLD
        || (address >= REG_TRIM0 && address <= REG_TRIM0 + 12'd12 && address[1:0] == 0)
        || (address >= REG_CODE0 && address <= REG_CODE7 && address[1:0] == 0);
  endfunction

  function automatic logic [31:0] register_default(input logic [11:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_CTRL)
      return CTRL_DEFAULT;
    if (address == REG_CFAR)
      return 32'h0020_3022;
    if (address == REG_THRESHOLD)
      return 32'h40;
    return 0;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == REG_CTRL)
      return 32'hF1;
    if (address == REG_CFAR)
      return 32'h007F_FF73;
    if (address == REG_THRESHOLD)
      return 32'hFFFF;
    if (address >= REG_TRIM0 && address <= REG_TRIM0 + 12'd12)
      return 32'h3F3F;
    if (address == REG_CODE7)
      return 32'h3FFF_FFFF;
    if (address >= REG_CODE0 && address < REG_CODE7)
      return 32'hFFFF_FFFF;
    return 0;
  endfunction

  function automatic logic [11:0] config_address(input int index);
    if (index == 0)
      return REG_CTRL;
    if (index == 1)
      return REG_CFAR;
    if (index == 2)
      return REG_THRESHOLD;
    if (index < 7)
      return REG_TRIM0 + 12'(4 * (index - 3));
    return REG_CODE0 + 12'(4 * (index - 7));
  endfunction

  task automatic reset_shadow();
    for (int index = 0; index < 15; index++)
      shadow[config_address(index) >> 2] = register_default(config_address(index));
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    int waits;
    if ($realtime != bus_ready_time) begin
      @(posedge hclk);
      #(BUS_DRIVE);
    end

    // address phase
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do
      @(posedge hclk);
    while (!bus_ready_at_edge);
    #(BUS_DRIVE);

    // data phase
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 12'(random_word());
    hwdata = write ? write_data : random_word();
    waits = 0;
    forever begin
      @(posedge hclk);
      if (bus_ready_at_edge)
        break;
      waits++;
      if (waits > 200)
        stop($sformatf("AHB transfer to 0x%03h never completes", address));
    end
    read_data = bus_data_at_edge;
    if (!write && waits > 0)
      fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
    if (!write && address[11:2] == REG_STATUS[11:2]) begin
      check_core_reset_bit(read_data);
      check_result_full_bit(read_data);
    end
    if (write && waits > 8)
      fail($sformatf("write to 0x%03h was held for %0d cycles", address, waits));
    if (write && size == 3'd2 && is_config_register(address))
      shadow[address >> 2] = write_data & register_mask(address);
    #(BUS_DRIVE);
    bus_ready_time = $realtime;
  endtask

  // CORE_RESET follows rst_core_n through a two-stage synchronizer. A read whose address and data
  // phases and the two hclk edges before them all saw the same pin level must show that level.
  int core_reset_reads = 0;

  task automatic check_core_reset_bit(input logic [31:0] status);
    if (status[3])
      core_reset_reads++;
    if (core_low_edges >= 4 && status[3] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after rst_core_n was low for %0d hclk edges", status, core_low_edges));
    if (core_high_edges >= 4 && status[3] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h after rst_core_n was high for %0d hclk edges", status, core_high_edges));
  endtask

  // Both entries can only fill while a word waits with res_ready low. A snapshot is at most about
  // 20 hclk cycles old, so 40 cycles after the last such edge the bit must read 0.
  task automatic check_result_full_bit(input logic [31:0] status);
    if (status[4] !== 1'b0 && $realtime - last_hold > 40.0 * BUS_PERIOD)
      fail($sformatf("STATUS reads 0x%08h, but no word has waited at the result port for 40 hclk cycles",
                     status));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, 3'd2, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 3'd2, 0, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic check_config_registers(input string what);
    for (int index = 0; index < 15; index++)
      check_register(config_address(index), shadow[config_address(index) >> 2], what);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime timeout, input string what);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS stays 0x%08h, waiting for 0x%08h under mask 0x%08h", what, status, value, mask));
        break;
      end
      repeat (4)
        @(posedge hclk);
    end
  endtask

  // long enough for a fresh status snapshot
  task automatic wait_snapshot();
    repeat (40)
      @(posedge hclk);
  endtask

  task automatic check_counts(input int results, input int aborts, input int drops, input string what);
    wait_snapshot();
    check_register(REG_RESULT_COUNT, results, {what, ", RESULT_COUNT"});
    check_register(REG_ABORT_COUNT, aborts, {what, ", ABORT_COUNT"});
    check_register(REG_DROP_COUNT, drops, {what, ", DROP_COUNT"});
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    wait_snapshot();
    check_register(REG_STATUS, expected, {what, ", STATUS"});
  endtask

  // BUSY depends on where the core is in a fold, so these checks leave it out
  localparam logic [31:0] STATUS_SETTLED = STATUS_ALL & ~STATUS_BUSY;

  task automatic check_status_bits(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    wait_snapshot();
    read_register(REG_STATUS, status);
    if ((status & mask) !== expected)
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, status, expected, mask));
  endtask

  task automatic wait_result_count(input int count, input realtime timeout, input string what);
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + timeout;
    forever begin
      read_register(REG_RESULT_COUNT, value);
      if (value >= 32'(count))
        break;
      if ($realtime > limit)
        stop($sformatf("%s: RESULT_COUNT stays %0d, waiting for %0d", what, value, count));
      #1000;
    end
  endtask

  // DROP_COUNT, RESULT_COUNT and STATUS read in turn while two results wait, until well after the
  // next result is dropped. The drop leaves both entries full, so RESULT_FULL must never fall.
  task automatic watch_drop(input int results, input int drops, input realtime timeout, input string what);
    logic [31:0] dropped;
    logic [31:0] produced;
    logic [31:0] status;
    realtime     limit;
    realtime     produced_at;
    int          reads_before;
    int          reads_after;
    int          full_reads;
    string       problem;
    string       fault;
    limit = $realtime + timeout;
    produced_at = -1.0;
    reads_before = 0;
    reads_after = 0;
    full_reads = 0;
    problem = "";
    while (reads_after < 20) begin
      read_register(REG_DROP_COUNT, dropped);
      read_register(REG_RESULT_COUNT, produced);
      read_register(REG_STATUS, status);
      if (produced == 32'(results + 1) && produced_at < 0)
        produced_at = $realtime;
      full_reads += int'(status[4] === 1'b1);

      fault = "";
      if (status[4] !== 1'b1)
        fault = $sformatf("STATUS reads 0x%08h with two results waiting", status);
      else if (produced != 32'(results) && produced != 32'(results + 1))
        fault = $sformatf("RESULT_COUNT reads %0d, expected %0d or %0d", produced, results, results + 1);
      else if (dropped == 32'(drops) && reads_after > 0)
        fault = $sformatf("DROP_COUNT fell back to %0d", dropped);
      else if (dropped != 32'(drops) && dropped != 32'(drops + 1))
        fault = $sformatf("DROP_COUNT reads %0d, expected %0d or %0d", dropped, drops, drops + 1);
      else if (dropped == 32'(drops + 1) && produced != 32'(results + 1))
        fault = $sformatf("DROP_COUNT reads %0d ahead of RESULT_COUNT, which reads %0d", dropped, produced);
      else if (dropped == 32'(drops) && produced_at >= 0 && $realtime - produced_at > 40.0 * BUS_PERIOD)
        fault = $sformatf("DROP_COUNT still reads %0d %0.0f ns after RESULT_COUNT read %0d", dropped,
                          $realtime - produced_at, results + 1);
      if (problem == "")
        problem = fault;

      if (dropped == 32'(drops + 1))
        reads_after++;
      else
        reads_before++;
      if ($realtime > limit) begin
        if (problem == "")
          problem = $sformatf("no drop within %0.0f ns", timeout);
        break;
      end
    end
    if (problem != "")
      fail({what, ": ", problem});
    else if (reads_before == 0)
      fail($sformatf("bench: %s: the drop came before the first read", what));
    $display("%0.0f ns: %s: %0d reads before DROP_COUNT stepped and %0d after, RESULT_FULL set in %0d of them",
             $realtime, what, reads_before, reads_after, full_reads);
  endtask

  // res_ready high for exactly one transfer
  task automatic take_one_result(output logic [47:0] word, input string what);
    longint cycle;
    int     waiting;
    waiting = result_words.size();
    ready_mode = 1;
    for (int edge_count = 0; edge_count < 4 && result_words.size() == waiting; edge_count++)
      @(posedge clk_core);
    ready_mode = 0;
    get_result(word, cycle, what, 0.0);
  endtask

  // configuration: registers that a case leaves out go to their defaults first, CTRL last
  task automatic apply_config(input int slot);
    bit written [15];
    for (int index = 0; index < 15; index++)
      written[index] = 0;
    for (int k = 0; k < config_count[slot]; k++)
      for (int index = 0; index < 15; index++)
        if (config_words[slot][2 * k][11:0] == config_address(index))
          written[index] = 1;
    for (int index = 1; index < 15; index++)
      if (!written[index])
        write_register(config_address(index), register_default(config_address(index)));
    for (int k = 0; k < config_count[slot]; k++)
      write_register(config_words[slot][2 * k][11:0], config_words[slot][2 * k + 1]);
  endtask

  task automatic configure(input int slot);
    apply_config(slot);
    wait_status(STATUS_ENABLED | STATUS_CONFIG_BUSY, STATUS_ENABLED, 5000.0, "enable after configuration");
  endtask

  // resets
  longint core_release_edge = 0;
  longint adc_release_edge = 0;

  task automatic pulse_core_reset();
    rst_core_n = 0;
    core_reset_assert = $realtime;
    reset_valid_reported = 0;
    #(core_reset_length);
    rst_core_n = 1;
    core_reset_release = $realtime;
    core_release_edge = adc_edges;
  endtask

  task automatic pulse_adc_reset();
    rst_adc_n = 0;
    #(adc_reset_length);
    rst_adc_n = 1;
    adc_release_edge = adc_edges;
  endtask

  // hresetn is released on an hclk edge, so the next transfer may start at once
  task automatic pulse_bus_reset(input int cycles);
    if ($realtime != bus_ready_time) begin
      @(posedge hclk);
      #(BUS_DRIVE);
    end
    hresetn = 0;
    repeat (cycles)
      @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 1;
    reset_shadow();
    bus_ready_time = $realtime;
  endtask

  task automatic reset_block(input realtime core_length, input realtime adc_length, input int bus_cycles);
    if ($realtime != bus_ready_time) begin
      @(posedge hclk);
      #(BUS_DRIVE);
    end
    hsel = 0;
    htrans = 2'b00;
    stream_on = 0;
    poison_on = 0;
    gap_left = 0;
    gap_at = -1;
    rst_core_n = 0;
    rst_adc_n = 0;
    hresetn = 0;
    core_reset_assert = $realtime;
    reset_valid_reported = 0;
    fork
      begin
        #(core_length);
        rst_core_n = 1;
        core_reset_release = $realtime;
        core_release_edge = adc_edges;
      end
      begin
        #(adc_length);
        rst_adc_n = 1;
        adc_release_edge = adc_edges;
      end
      begin
        repeat (bus_cycles)
          @(posedge hclk);
        #(BUS_DRIVE);
        hresetn = 1;
      end
    join
    reset_shadow();
    result_words.delete();
    result_cycles.delete();
  endtask

  // test mode
  // Changes land just after a clk_adc falling edge, so the next rising edge is the first one that the
  // ADC flops miss or see again, and the source holds its pair for exactly the edges they miss.
  task automatic enter_test_mode(input logic [1:0] select, input bit shift);
    @(negedge clk_adc);
    #(0.2);
    adc_frozen = 1;
    test_occ_sel = select;
    scan_en = shift;
    test_mode = 1;
  endtask

  task automatic leave_test_mode();
    @(negedge clk_adc);
    #(0.2);
    test_mode = 0;
    scan_en = 0;
    test_occ_sel = 2'b00;
    adc_frozen = 0;
  endtask

  // clk_core capture with two results waiting and res_ready high, so each pulse hands over one word
  task automatic check_core_capture(input logic [47:0] first, input logic [47:0] second, input string what);
    realtime     fall;
    logic [47:0] offered;
    int          taken;
    int          first_cycle;
    enter_test_mode(2'b01, 1);
    ready_mode = 1;
    res_ready = 1;
    #(20.0);
    if (res_valid !== 1'b1 || res_data !== first)
      fail($sformatf("%s: the core moved while scan_en was high and clk_scan low, res_valid %b, res_data %012h",
                     what, res_valid, res_data));

    // scan_en falls just after a clk_core edge, so the first pulse is the fifth edge
    @(posedge clk_core);
    #(0.1);
    scan_en = 0;
    fall = $realtime;
    offered = first;
    taken = 0;
    first_cycle = 0;
    for (int cycle = 1; cycle <= 16; cycle++) begin
      @(posedge clk_core);
      #(0.1);
      if (taken < 2 && !(res_valid === 1'b1 && res_data === offered)) begin
        taken++;
        if (taken == 1) begin
          first_cycle = cycle;
          offered = second;
          if ($realtime - 0.1 - fall < 4.0 || $realtime - 0.1 - fall > 5.0)
            fail($sformatf("%s: first clk_core pulse %0.3f ns after scan_en fell", what, $realtime - 0.1 - fall));
          if (res_valid !== 1'b1 || res_data !== second)
            fail($sformatf("%s: after the first pulse res_valid %b, res_data %012h, expected %012h", what,
                           res_valid, res_data, second));
        end else if (cycle != first_cycle + 1) begin
          fail($sformatf("%s: the second word left %0d cycles after the first", what, cycle - first_cycle));
        end
      end
    end
    if (taken != 2 || res_valid !== 1'b0)
      fail($sformatf("%s: the capture handed over %0d of the two waiting words", what, taken));
    $display("%0.0f ns: %s: %0d words handed over on cycles %0d and %0d after scan_en fell", $realtime, what,
             taken, first_cycle, first_cycle + 1);

    // back to functional mode with the port empty
    result_held = 0;
    scan_en = 1;
    #(10.0);
    leave_test_mode();
  endtask

  // one clk_scan cycle, rising edge first
  task automatic scan_clock_cycle();
    clk_scan = 1;
    #(5.0);
    clk_scan = 0;
    #(5.0);
  endtask

  // AHB transfer on clk_scan, starting and ending with clk_scan low
  task automatic scan_bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                   output logic [31:0] read_data);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    #(5.0);
    if (hreadyout !== 1'b1)
      fail($sformatf("hreadyout low before a clk_scan transfer to 0x%03h", address));
    clk_scan = 1;
    #(1.0);

    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 12'(random_word());
    hwdata = write ? write_data : random_word();
    #(4.0);
    clk_scan = 0;
    #(5.0);
    read_data = hrdata;
    if (hreadyout !== 1'b1)
      fail($sformatf("clk_scan transfer to 0x%03h has a wait state", address));
    scan_clock_cycle();
  endtask

  // hclk capture: with test_occ_sel at 00 only clk_scan clocks the register file
  task automatic check_bus_capture(input logic [31:0] threshold);
    logic [31:0] value;
    wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, "before the hclk capture");
    enter_test_mode(2'b00, 0);
    #(5.0);
    scan_bus_transfer(0, REG_ID, 0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read on clk_scan gives 0x%08h", value));
    scan_bus_transfer(1, REG_THRESHOLD, threshold, value);
    scan_bus_transfer(0, REG_THRESHOLD, 0, value);
    if (value !== threshold)
      fail($sformatf("THRESHOLD written and read on clk_scan gives 0x%08h, expected 0x%08h", value, threshold));
    leave_test_mode();
    $display("%0.0f ns: hclk capture: ID read, THRESHOLD written and read back on clk_scan", $realtime);
    shadow[REG_THRESHOLD >> 2] = threshold;
    bus_ready_time = -1.0;
    check_register(REG_THRESHOLD, threshold, "THRESHOLD on hclk after the capture");
    wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, "configuration written on clk_scan");
  endtask

  // results
  function automatic string result_text(input logic [47:0] word);
    return $sformatf("sequence %0d, strongest %0d, detected %0d, magnitude %0d, peak %0d, first path %0d",
                     word[47:39], word[38:37], word[36], word[35:20], word[19:10], word[9:0]);
  endfunction

  function automatic int lag_difference(input int first, input int second);
    return ((first - second) % LAGS + LAGS) % LAGS;
  endfunction

  task automatic get_result(output logic [47:0] word, output longint cycle, input string what, input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (result_words.size() == 0) begin
      if ($realtime > limit)
        stop($sformatf("no result for %s within %0.0f ns", what, timeout));
      #50;
    end
    word = result_words.pop_front();
    cycle = result_cycles.pop_front();
    $display("%0.0f ns: %s: %s", $realtime, what, result_text(word));
  endtask

  task automatic expect_no_result(input string what);
    if (result_words.size() != 0)
      fail($sformatf("%s: unexpected result, %s", what, result_text(result_words[0])));
  endtask

  task automatic check_exact(input logic [47:0] word, input logic [47:0] expected, input int sequence_number, input string what);
    logic [47:0] wanted;
    wanted = {9'(sequence_number), expected[38:0]};
    if (word !== wanted)
      fail($sformatf("%s: got %012h (%s), expected %012h (%s)", what, word, result_text(word), wanted, result_text(wanted)));
  endtask

  // a periodic fold that starts elsewhere is a cyclic shift of the expected one
  task automatic check_invariants(input logic [47:0] word, input logic [47:0] expected, input int sequence_number, input string what);
    if (word[47:39] != 9'(sequence_number))
      fail($sformatf("%s: sequence number %0d, expected %0d", what, word[47:39], sequence_number));
    if (word[38:20] != expected[38:20])
      fail($sformatf("%s: got %s, expected strongest %0d, detected %0d, magnitude %0d", what, result_text(word),
                     expected[38:37], expected[36], expected[35:20]));
    if (word[19:10] >= LAGS || word[9:0] >= LAGS)
      fail($sformatf("%s: lag out of range in %s", what, result_text(word)));
    if (lag_difference(word[19:10], word[9:0]) != lag_difference(expected[19:10], expected[9:0]))
      fail($sformatf("%s: peak to first path %0d, expected %0d", what, lag_difference(word[19:10], word[9:0]),
                     lag_difference(expected[19:10], expected[9:0])));
  endtask

  // the lag shift gives the line the fold started at, which must be one the window delivered
  task automatic check_start(input logic [47:0] word, input logic [47:0] expected, input string what);
    int  shift;
    bit  found;
    shift = lag_difference(expected[19:10], word[19:10]);
    if (shift % 2 != 0) begin
      fail($sformatf("%s: lag shift %0d is odd, so the fold does not start on a pair", what, shift));
      return;
    end
    found = 0;
    foreach (window_lines[k])
      if (window_lines[k] >= 0 && window_lines[k] % SYMBOL_PAIRS == shift / 2)
        found = 1;
    if (!found)
      fail($sformatf("%s: fold started at line %0d of the symbol, which no pair in the window of %0d edges carried",
                     what, shift / 2, window_lines.size()));
  endtask

  task automatic check_snapshot(input int slot, input int fold, input logic [47:0] word, input int count, input string what);
    wait_snapshot();
    if (weight_known[slot][fold])
      for (int antenna = 0; antenna < 4; antenna++)
        check_register(REG_WEIGHT0 + 12'(4 * antenna),
                       {4'b0, 12'(weight_q[slot][fold][antenna]), 4'b0, 12'(weight_i[slot][fold][antenna])},
                       $sformatf("%s, WEIGHT%0d", what, antenna));
    check_register(REG_RESULT_LO, word[31:0], {what, ", RESULT_LO"});
    check_register(REG_RESULT_HI, {1'b1, 15'b0, word[47:32]}, {what, ", RESULT_HI"});
    check_register(REG_RESULT_COUNT, count, {what, ", RESULT_COUNT"});
  endtask

  // workload: full rate, every result exact, longest fold-to-result span
  task automatic run_workload();
    logic [47:0] word;
    longint      cycle;
    longint      span;
    longint      longest;
    deadline = 160000.0;
    load_case(0, "workload");
    configure(0);
    ready_mode = 1;
    start_stream(case_start[0], case_start[0] + case_length[0], 0);

    longest = 0;
    for (int k = 0; k < expect_count[0]; k++) begin
      get_result(word, cycle, $sformatf("workload fold %0d", k), 40000.0);
      check_exact(word, expect_words[0][k], k, $sformatf("workload fold %0d", k));
      if (k < fold_end_cycles.size()) begin
        span = cycle - fold_end_cycles[k];
        $display("fold %0d: %0d clk_core cycles from its last pair to its result", k, span);
        if (span > longest)
          longest = span;
      end else begin
        fail($sformatf("workload fold %0d: result before the fold's last pair", k));
      end
      check_snapshot(0, k, word, k + 1, $sformatf("after workload fold %0d", k));
    end
    $display("FIGURE fold_cycles %0d", longest);

    while (stream_position < stream_end)
      @(posedge clk_adc);
    repeat (2000)
      @(posedge clk_core);
    expect_no_result("after the workload");
    check_counts(expect_count[0], 0, 0, "after the workload");
    check_status(STATUS_ENABLED, "after the workload");
  endtask

  // rst_core_n alone with two results waiting, while fold 2 is processed and fold 3 collected
  task automatic run_reset_core();
    logic [47:0] word;
    logic [47:0] first;
    longint      cycle;
    deadline = 220000.0;
    load_case(0, "periodic");
    check_periodic_case();
    configure(0);
    ready_mode = 0;
    start_stream(0, case_length[0], 1);

    // folds 0 and 1 wait
    wait_result_count(2, 60000.0, "folds 0 and 1 with res_ready low");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting before rst_core_n");
    check_exact(res_data, expect_words[0][0], 0, "fold 0 waiting before rst_core_n");
    if (stream_pairs > 3 * FOLD_PAIRS + 300)
      stop("bench: two results were not waiting before fold 2 was processed");

    // reset with poison offered around it, while fold 2 is processed and fold 3 collected
    wait_pairs(3 * FOLD_PAIRS + 600);
    fork
      begin
        poison_on = 1;
        repeat (4)
          @(posedge clk_adc);
        #(random_time(2.0));
        pulse_core_reset();
        resume_stream();
      end
      read_across_core_reset("rst_core_n with two results waiting");
    join
    check_register(REG_CTRL, CTRL_ENABLE, "second read after rst_core_n");
    check_config_registers("after rst_core_n");

    // the reset emptied the buffer
    check_status_bits(STATUS_RESULT_FULL | STATUS_CORE_RESET, 0, "first snapshot after rst_core_n");
    check_counts(0, 0, 0, "first snapshot after rst_core_n");
    if (res_valid !== 1'b0)
      fail("res_valid is high after rst_core_n with two results waiting");
    expect_no_result("after rst_core_n with two results waiting");
    ready_mode = 1;
    capture_window(core_release_edge + 1, 400);

    get_result(first, cycle, "first fold after rst_core_n", 40000.0);
    check_invariants(first, expect_words[0][0], 0, "first fold after rst_core_n");
    check_start(first, expect_words[0][0], "first fold after rst_core_n");
    get_result(word, cycle, "second fold after rst_core_n", 40000.0);
    check_invariants(word, expect_words[0][0], 1, "second fold after rst_core_n");
    if (word[19:0] != first[19:0])
      fail("second fold after rst_core_n is not aligned with the first");
    check_counts(2, 0, 0, "after rst_core_n");
    check_status(STATUS_ENABLED, "after rst_core_n");
    check_core_reset_status();

    // A long reset with two results waiting. The core's snapshot register keeps its last value
    // while the core is held, so only a long reset shows whether the hclk side reads it.
    ready_mode = 0;
    wait_result_count(2, 60000.0, "two results with res_ready low before a long rst_core_n");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting before a long rst_core_n");
    fork
      begin
        rst_core_n = 0;
        core_reset_assert = $realtime;
        reset_valid_reported = 0;
        repeat (40)
          @(posedge hclk);
        #(random_time(BUS_PERIOD));
        rst_core_n = 1;
        core_reset_release = $realtime;
        core_release_edge = adc_edges;
      end
      read_across_core_reset("a long rst_core_n with two results waiting");
    join
    check_status_bits(STATUS_RESULT_FULL | STATUS_CORE_RESET, 0, "first snapshot after a long rst_core_n");
    if (res_valid !== 1'b0)
      fail("res_valid is high after a long rst_core_n with two results waiting");
    expect_no_result("after a long rst_core_n with two results waiting");

    // rst_core_n falls a quarter cycle ahead of an edge, and res_ready rises with it
    wait_result_count(1, 60000.0, "a result waiting before rst_core_n meets res_ready");
    if (res_valid !== 1'b1)
      stop("bench: no result waits at the port before rst_core_n meets res_ready");
    @(posedge clk_core);
    #(0.75 * core_period);
    ready_mode = 1;
    res_ready = 1;
    pulse_core_reset();
    repeat (2)
      @(posedge clk_core);
    if (first_reset_transfer != 0)
      fail($sformatf("rst_core_n with res_ready rising: a word transferred on clk_core edge %0d of the reset",
                     first_reset_transfer));
    if (reset_valid_edges != 0)
      fail($sformatf("rst_core_n with res_ready rising: res_valid high on %0d of %0d clk_core edges of the reset",
                     reset_valid_edges, reset_edges));
    $display("%0.0f ns: rst_core_n with res_ready rising: %0d clk_core edges in the reset, %0d with res_valid high",
             $realtime, reset_edges, reset_valid_edges);
    expect_no_result("after rst_core_n with res_ready rising");
    repeat (2)
      @(posedge clk_core);
    if (res_valid !== 1'b0)
      fail("res_valid is high after rst_core_n with res_ready rising");
  endtask

  // STATUS read back to back across rst_core_n while two results wait. The first read that sees
  // CORE_RESET may still hold the old snapshot, later ones during the reset read the snapshot
  // fields as 0, and the first read after the reset reads CONFIG_BUSY alone.
  task automatic read_across_core_reset(input string what);
    logic [31:0] status;
    int          reset_reads;
    int          reads;
    reset_reads = 0;
    for (reads = 0; reads < 100; reads++) begin
      read_register(REG_STATUS, status);
      if (status[3] === 1'b1) begin
        reset_reads++;
        if (reset_reads > 1 && (status & (STATUS_RESULT_FULL | STATUS_BUSY | STATUS_ENABLED)) !== 0)
          fail($sformatf("%s: STATUS reads 0x%08h in read %0d during the reset", what, status, reset_reads));
      end else if (reset_reads > 0) begin
        if (status !== STATUS_CONFIG_BUSY)
          fail($sformatf("%s: first read after the reset gives STATUS 0x%08h, expected 0x%08h", what, status,
                         STATUS_CONFIG_BUSY));
        break;
      end else if ((status & STATUS_RESULT_FULL) === 0) begin
        fail($sformatf("%s: STATUS reads 0x%08h before the reset", what, status));
      end
    end
    if (reset_reads == 0 || reads == 100)
      fail($sformatf("%s: %0d of %0d STATUS reads saw CORE_RESET", what, reset_reads, reads));
    $display("%0.0f ns: %s: %0d STATUS reads saw CORE_RESET, the next read 0x%08h", $realtime, what,
             reset_reads, status);
  endtask

  // STATUS.CORE_RESET over AHB, during a long rst_core_n and across one of minimum length
  task automatic check_core_reset_status();
    logic [31:0] status;
    int          reads_before;

    // long reset
    if ($realtime != bus_ready_time) begin
      @(posedge hclk);
      #(BUS_DRIVE);
    end
    rst_core_n = 0;
    core_reset_assert = $realtime;
    reset_valid_reported = 0;
    repeat (40)
      @(posedge hclk);
    #(BUS_DRIVE);
    bus_ready_time = $realtime;
    for (int k = 0; k < 4; k++)
      check_register(REG_STATUS, STATUS_CORE_RESET | STATUS_CONFIG_BUSY, "during a long rst_core_n");
    check_register(REG_RESULT_COUNT, 0, "RESULT_COUNT during a long rst_core_n");
    rst_core_n = 1;
    core_reset_release = $realtime;
    core_release_edge = adc_edges;
    for (int k = 0; k < 4; k++)
      read_register(REG_STATUS, status);
    if (status[3] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h eight hclk cycles after a long rst_core_n", status));
    wait_status(STATUS_ENABLED | STATUS_CONFIG_BUSY | STATUS_CORE_RESET, STATUS_ENABLED, 5000.0,
                "enable after a long rst_core_n");

    // The synchronized reset lasts at least three hclk cycles and the reads come every two,
    // so one of them must catch it.
    reads_before = core_reset_reads;
    fork
      begin
        repeat (3)
          @(posedge hclk);
        #(random_time(BUS_PERIOD));
        pulse_core_reset();
      end
      for (int k = 0; k < 10; k++)
        read_register(REG_STATUS, status);
    join
    if (core_reset_reads == reads_before)
      fail("no STATUS read saw CORE_RESET across a minimum-length rst_core_n");
    $display("%0.0f ns: %0d of 10 STATUS reads saw CORE_RESET across a minimum-length rst_core_n", $realtime,
             core_reset_reads - reads_before);
    wait_status(STATUS_ENABLED | STATUS_CONFIG_BUSY | STATUS_CORE_RESET, STATUS_ENABLED, 5000.0,
                "enable after a minimum-length rst_core_n");
    check_counts(0, 0, 0, "after the STATUS checks");
  endtask

  // rst_adc_n alone while fold 0 is processed
  task automatic run_reset_adc();
    logic [47:0] word;
    longint      cycle;
    deadline = 90000.0;
    load_case(0, "periodic");
    check_periodic_case();
    configure(0);
    ready_mode = 1;
    start_stream(0, case_length[0], 1);

    wait_pairs(FOLD_PAIRS + 2500);
    poison_on = 1;
    repeat (6)
      @(posedge clk_adc);
    #(random_time(2.0));
    pulse_adc_reset();
    resume_stream();
    capture_window(adc_release_edge + 1, 17);
    if (window_lines[0] < 0)
      fail("bench: no pair in the first clk_adc cycle after rst_adc_n");

    get_result(word, cycle, "fold 0", 40000.0);
    check_exact(word, expect_words[0][0], 0, "fold 0, processed across rst_adc_n");
    get_result(word, cycle, "first fold after rst_adc_n", 40000.0);
    check_invariants(word, expect_words[0][0], 1, "first fold after rst_adc_n");
    check_start(word, expect_words[0][0], "first fold after rst_adc_n");
    check_counts(2, 0, 0, "after rst_adc_n");
  endtask

  // register rules at the bus
  task automatic check_register_access();
    logic [31:0] value;
    check_register(REG_ID, ID_VALUE, "ID");
    for (int low = 1; low < 4; low++)
      check_register(REG_ID + 12'(low), ID_VALUE, "ID with low address bits set");
    ahb_transfer(0, REG_ID, 3'd0, 0, value);
    if (value !== ID_VALUE)
      fail($sformatf("byte read of ID gives 0x%08h", value));
    ahb_transfer(0, REG_CFAR, 3'd1, 0, value);
    if (value !== 32'h0020_3022)
      fail($sformatf("halfword read of CFAR gives 0x%08h", value));

    // defaults
    wait_status(STATUS_ALL, 0, 2000.0, "idle after reset");
    check_config_registers("defaults");
    for (int antenna = 0; antenna < 4; antenna++)
      check_register(REG_WEIGHT0 + 12'(4 * antenna), 0, "WEIGHT default");
    check_register(REG_RESULT_LO, 0, "RESULT_LO default");
    check_register(REG_RESULT_HI, 0, "RESULT_HI default");
    check_counts(0, 0, 0, "defaults");

    // writable fields, acquisition kept off
    for (int index = 0; index < 15; index++)
      write_register(config_address(index), index == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    check_config_registers("all ones written");

    // narrow writes change nothing
    ahb_transfer(1, REG_THRESHOLD, 3'd0, 32'h0000_1234, value);
    ahb_transfer(1, REG_THRESHOLD, 3'd1, 32'h0000_1234, value);
    check_register(REG_THRESHOLD, 32'hFFFF, "after byte and halfword writes");

    // read-only and unmapped addresses
    write_register(REG_ID, 0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_WEIGHT0, 32'h0FFF_0FFF);
    write_register(REG_RESULT_COUNT, 32'hFFFF);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_register(REG_WEIGHT0, 0, "WEIGHT0 after a write");
    check_register(REG_RESULT_COUNT, 0, "RESULT_COUNT after a write");
    foreach (UNMAPPED[k]) begin
      write_register(UNMAPPED[k], 32'hFFFF_FFFF);
      check_register(UNMAPPED[k], 0, "unmapped address");
    end
  endtask

  // a write offered during hresetn is not taken, one in the first cycle after it is
  task automatic bus_reset_with_writes(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 0;
    hsel = 1;
    haddr = REG_CFAR;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'd2;
    @(posedge hclk);
    #(BUS_DRIVE);
    hwdata = 32'h007F_FF73;
    @(posedge hclk);
    #(BUS_DRIVE);
    hsel = 0;
    htrans = 2'b00;
    hresetn = 1;
    reset_shadow();
    bus_ready_time = $realtime;
    write_register(address, data);
  endtask

  // hresetn alone with two results waiting: defaults, the fold under way still reports, then
  // acquisition stops
  task automatic run_reset_bus();
    logic [47:0] word;
    logic [31:0] status;
    longint      cycle;
    int          reads;
    deadline = 130000.0;
    check_register_access();
    bus_reset_with_writes(REG_THRESHOLD, 32'h0000_1234);
    check_config_registers("after hresetn with a write in its first cycle");
    check_bus_capture(32'h0000_5A3C);

    // folds 0 and 1 wait while fold 2 is collected
    load_case(0, "periodic");
    configure(0);
    ready_mode = 0;
    start_stream(0, case_length[0], 1);
    wait_result_count(2, 60000.0, "folds 0 and 1 with res_ready low");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting before hresetn");
    if (stream_pairs > 3 * FOLD_PAIRS - 300)
      stop("bench: two results were not waiting before the end of fold 2");
    pulse_bus_reset(2);

    // STATUS reads CONFIG_BUSY alone from the first cycle until the next snapshot arrives. hresetn
    // leaves the result buffer alone, so that snapshot shows both entries full again.
    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      reads++;
      if (reads == 1) begin
        if (status !== STATUS_CONFIG_BUSY)
          fail($sformatf("first read after hresetn: STATUS reads 0x%08h, expected 0x%08h", status,
                         STATUS_CONFIG_BUSY));
        check_register(REG_ID, ID_VALUE, "second read after hresetn");
      end
    end while ((status & (STATUS_RESULT_FULL | STATUS_BUSY | STATUS_ENABLED)) == 0 && reads < 20);
    $display("%0.0f ns: STATUS after hresetn reads 0x%08h at read %0d", $realtime, status, reads);
    if ((status & (STATUS_RESULT_FULL | STATUS_ENABLED)) !== (STATUS_RESULT_FULL | STATUS_ENABLED))
      fail($sformatf("first snapshot after hresetn: STATUS reads 0x%08h at read %0d", status, reads));
    write_register(REG_THRESHOLD, 32'h0000_2345);
    check_config_registers("after hresetn in mid-fold");
    check_counts(2, 0, 0, "two results waiting after hresetn");

    // Freeing one entry lets fold 2, which finishes under the old set, join fold 1 without a drop.
    take_one_result(word, "fold 0");
    check_exact(word, expect_words[0][0], 0, "fold 0, waiting across hresetn");
    check_status_bits(STATUS_RESULT_FULL, 0, "one result waiting after hresetn");
    wait_result_count(3, 40000.0, "fold 2, finished after hresetn");
    check_status_bits(STATUS_SETTLED, STATUS_RESULT_FULL, "fold 1 and fold 2 waiting, acquisition stopped");
    expect_no_result("with res_ready low after hresetn");

    ready_mode = 1;
    get_result(word, cycle, "fold 1", 1000.0);
    check_exact(word, expect_words[0][1], 1, "fold 1, waiting across hresetn");
    get_result(word, cycle, "fold 2", 1000.0);
    check_exact(word, expect_words[0][2], 2, "fold 2, finished after hresetn");
    wait_pairs(4 * FOLD_PAIRS + 300);
    check_status(0, "one fold after hresetn");
    expect_no_result("after hresetn");
    check_counts(3, 0, 0, "after hresetn");
  endtask

  // the three resets at their minimum lengths from a random state, then a reset in each
  // cycle of a configuration transfer and of a FIFO crossing
  task automatic random_history();
    logic [31:0] draw;
    for (int index = 1; index < 15; index++)
      write_register(config_address(index), random_word());
    write_register(REG_CTRL, CTRL_ENABLE);
    ready_mode = 2;
    start_stream(0, case_length[0], 1);
    repeat (random_range(3, 8)) begin
      wait_pairs(stream_pairs + random_range(100, 900));
      draw = random_word();
      case (draw % 4)
        0: request_gap(stream_pairs + 1, random_range(1, 30));
        1: begin
          poison_on = 1;
          repeat (random_range(1, 12))
            @(posedge clk_adc);
          poison_on = 0;
        end
        2: write_register(config_address(random_range(0, 14)), random_word() | 32'h1);
        default: ready_mode = random_range(0, 2);
      endcase
    end
  endtask

  task automatic run_reset_all();
    logic [47:0] word;
    longint      cycle;
    int          windows [5][$];
    deadline = 260000.0;
    load_case(0, "periodic");
    check_periodic_case();
    random_history();

    // all three together, in the middle of a configuration transfer
    write_register(config_address(random_range(1, 14)), random_word());
    #(random_time(10.0));
    poison_on = 1;
    stream_on = 0;
    fork
      reset_block(core_reset_length, adc_reset_length, 2);
      begin
        #(adc_reset_length);
        poison_on = 0;
      end
    join
    ready_mode = 1;
    res_ready = 1;
    wait_status(STATUS_ALL, 0, 2000.0, "idle after the three resets");
    check_config_registers("after the three resets");
    for (int antenna = 0; antenna < 4; antenna++)
      check_register(REG_WEIGHT0 + 12'(4 * antenna), 0, "WEIGHT after the three resets");
    check_register(REG_RESULT_HI, 0, "RESULT_HI after the three resets");
    check_counts(0, 0, 0, "after the three resets");

    // configuration transfer, hresetn at each hclk cycle and rst_core_n every 1.7 ns
    // Each point starts with the core disabled, which takes a set at once, so STATUS.ENABLED
    // shows whether the set after the reset got through.
    for (int point = 0; point < 36; point++) begin
      if (point < 12) begin
        write_register(REG_CODE0 + 12'(4 * (point % 8)), random_word());
        repeat (point)
          @(posedge hclk);
        pulse_bus_reset(2);
        write_register(REG_THRESHOLD, 32'(point));
        check_register(REG_THRESHOLD, 32'(point), "first write after hresetn in a transfer");
        write_register(REG_CTRL, CTRL_ENABLE);
        wait_status(STATUS_ENABLED | STATUS_CONFIG_BUSY, STATUS_ENABLED, 2000.0,
                    $sformatf("enable after hresetn in transfer %0d", point));
      end else begin
        write_register(REG_CTRL, CTRL_ENABLE);
        #(BUS_DRIVE + 1.7 * real'(point - 12));
        pulse_core_reset();
        bus_ready_time = $realtime;
        check_register(REG_CTRL, CTRL_ENABLE, "first read after rst_core_n in a transfer");
        wait_status(STATUS_ENABLED | STATUS_CONFIG_BUSY | STATUS_CORE_RESET, STATUS_ENABLED, 2000.0,
                    $sformatf("resent enable after rst_core_n in transfer %0d", point));
      end

      // back to disabled
      write_register(REG_CTRL, 32'h0);
      wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, "disable written");
      pulse_core_reset();
      wait_status(STATUS_ALL, 0, 2000.0, $sformatf("disabled after transfer %0d", point));
    end
    check_config_registers("after the transfer sweep");

    // recovery, exact from line 0
    configure(0);
    start_stream(0, case_length[0], 1);

    // FIFO crossing, rst_adc_n at steps of 1.1 ns from a clk_adc edge, after a poison burst
    for (int point = 0; point < 5; point++) begin
      wait_pairs(stream_pairs + (point == 0 ? FOLD_PAIRS : FOLD_PAIRS + 17) + 600);
      poison_on = 1;
      repeat (3 + point)
        @(posedge clk_adc);
      #(0.2 + 1.1 * real'(point));
      pulse_adc_reset();
      resume_stream();
      capture_window(adc_release_edge + 1, 17);
      windows[point] = window_lines;
    end

    get_result(word, cycle, "fold 0 after recovery", 10000.0);
    check_exact(word, expect_words[0][0], 0, "fold 0 after the sweep");
    for (int point = 0; point < 5; point++) begin
      get_result(word, cycle, $sformatf("fold after FIFO reset %0d", point), 40000.0);
      check_invariants(word, expect_words[0][0], point + 1, $sformatf("fold after FIFO reset %0d", point));
      window_lines = windows[point];
      check_start(word, expect_words[0][0], $sformatf("fold after FIFO reset %0d", point));
    end

    // and rst_core_n once across the crossing
    poison_on = 1;
    repeat (2)
      @(posedge clk_adc);
    #(0.9);
    pulse_core_reset();
    resume_stream();
    capture_window(core_release_edge + 1, 400);
    get_result(word, cycle, "fold after rst_core_n in the crossing", 40000.0);
    check_invariants(word, expect_words[0][0], 0, "fold after rst_core_n in the crossing");
    check_start(word, expect_words[0][0], "fold after rst_core_n in the crossing");
    check_counts(1, 0, 0, "after the sweeps");
  endtask

  // configuration B, with a reset to follow during its transfer
  task automatic write_config_b_then(input string reset_name);
    for (int k = 0; k < config_count[CHANGE_SLOT]; k++)
      write_register(config_words[CHANGE_SLOT][2 * k][11:0], config_words[CHANGE_SLOT][2 * k + 1]);
    #(random_time(4.0));
    $display("%0.0f ns: %s during the transfer of configuration B", $realtime, reset_name);
  endtask

  task automatic run_reset_config();
    logic [47:0] word;
    logic [31:0] status;
    longint      cycle;
    deadline = 350000.0;
    load_case(0, "config_change");
    load_writes(CHANGE_SLOT, {case_folder, "config_change/config_b.hex"});

    // hresetn at each hclk cycle of a transfer: the fold under way reports, and the
    // defaults stop acquisition at its boundary
    configure(0);
    ready_mode = 1;
    start_stream(0, case_length[0], 1);
    for (int point = 0; point < 8; point++) begin
      longint enabled_at;
      enabled_at = stream_pairs;
      wait_pairs(enabled_at + 300);
      if (point == 0) begin
        write_config_b_then("hresetn");
      end else begin
        write_register(REG_THRESHOLD, 32'h100 + 32'(point));
        repeat (point)
          @(posedge hclk);
      end
      pulse_bus_reset(2);
      check_register(REG_CTRL, CTRL_DEFAULT, "first read after hresetn in a transfer");
      check_config_registers("after hresetn in a transfer");
      wait_pairs(enabled_at + FOLD_PAIRS + 300);
      wait_snapshot();
      read_register(REG_STATUS, status);
      if (status[0])
        fail($sformatf("acquisition still enabled one boundary after hresetn at transfer cycle %0d", point));
      configure(0);
    end
    get_result(word, cycle, "fold 0", 1000.0);
    check_exact(word, expect_words[0][0], 0, "fold 0 across hresetn in a transfer");
    for (int point = 1; point < 8; point++) begin
      get_result(word, cycle, $sformatf("fold of hresetn point %0d", point), 40000.0);
      if (word[47:39] != 9'(point))
        fail($sformatf("fold of hresetn point %0d has sequence number %0d", point, word[47:39]));
    end

    // rst_core_n: the registers resend B whole, so a fold of the B part is exact
    reset_block(40.0, 40.0, 8);
    configure(0);
    start_stream(0, case_length[0], 0);
    wait_pairs(300);
    write_config_b_then("rst_core_n");
    stream_on = 0;
    pulse_core_reset();
    wait_status(STATUS_ENABLED | STATUS_CONFIG_BUSY | STATUS_CORE_RESET, STATUS_ENABLED, 5000.0, "enable after rst_core_n");
    check_config_registers("after rst_core_n in a transfer");
    start_stream(2 * FOLD_PAIRS, case_length[0], 0);
    get_result(word, cycle, "fold 2 data after rst_core_n", 40000.0);
    check_exact(word, expect_words[0][2], 0, "fold 2 data under B after rst_core_n in a transfer");

    // rst_adc_n leaves the transfer alone. Whether the fold after a stream reset takes a pending
    // set is left open, so only the fold after the next full boundary is held to B.
    reset_block(40.0, 40.0, 8);
    configure(0);
    start_stream(0, case_length[0], 0);
    wait_pairs(300);
    write_config_b_then("rst_adc_n");
    stream_on = 0;
    pulse_adc_reset();
    wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, "transfer after rst_adc_n");
    check_config_registers("after rst_adc_n in a transfer");
    start_stream(FOLD_PAIRS, case_length[0], 0);
    get_result(word, cycle, "fold 1 data after rst_adc_n", 40000.0);
    if (word[47:39] != 0)
      fail($sformatf("first fold after rst_adc_n has sequence number %0d", word[47:39]));
    if (word[38:0] == expect_words[0][1][38:0])
      $display("fold 1 data after rst_adc_n was collected under A");
    else
      $display("fold 1 data after rst_adc_n was collected under B");
    get_result(word, cycle, "fold 2 data after rst_adc_n", 40000.0);
    check_exact(word, expect_words[0][2], 1, "fold 2 data under B after rst_adc_n in a transfer");
    check_counts(2, 0, 0, "after rst_adc_n in a transfer");
  endtask

  // fast resets right after a burst, so words sit in the FIFO
  task automatic run_reset_fifo();
    logic [47:0] word;
    longint      cycle;
    int          windows [2][$];
    deadline = 110000.0;
    load_case(0, "periodic");
    check_periodic_case();
    configure(0);
    ready_mode = 1;
    start_stream(0, case_length[0], 1);

    for (int point = 0; point < 2; point++) begin
      wait_pairs(point == 0 ? 1500 : stream_pairs + FOLD_PAIRS + 1500);
      poison_on = 1;
      repeat (5 + 6 * point)
        @(posedge clk_adc);
      #(random_time(2.0));
      pulse_adc_reset();
      resume_stream();
      capture_window(adc_release_edge + 1, 17);
      windows[point] = window_lines;
    end
    for (int point = 0; point < 2; point++) begin
      get_result(word, cycle, $sformatf("fold after rst_adc_n %0d", point), 40000.0);
      check_invariants(word, expect_words[0][0], point, $sformatf("fold after rst_adc_n %0d", point));
      window_lines = windows[point];
      check_start(word, expect_words[0][0], $sformatf("fold after rst_adc_n %0d", point));
    end

    poison_on = 1;
    repeat (9)
      @(posedge clk_adc);
    #(random_time(2.0));
    pulse_core_reset();
    resume_stream();
    capture_window(core_release_edge + 1, 400);
    get_result(word, cycle, "fold after rst_core_n", 40000.0);
    check_invariants(word, expect_words[0][0], 0, "fold after rst_core_n");
    check_start(word, expect_words[0][0], "fold after rst_core_n");
    check_counts(1, 0, 0, "after the FIFO resets");
  endtask

  // two results wait, the third is dropped, then random res_ready
  task automatic run_backpressure();
    logic [47:0] word;
    longint      cycle;
    deadline = 170000.0;
    load_case(0, "periodic");
    check_periodic_case();
    ready_mode = 0;
    configure(0);
    start_stream(0, case_length[0], 1);

    // one result waits, then two
    wait_result_count(1, 40000.0, "fold 0 with res_ready low");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED, "one result waiting");
    wait_result_count(2, 20000.0, "fold 1 with res_ready low");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "two results waiting");
    check_exact(res_data, expect_words[0][0], 0, "fold 0 waiting at the port");

    // fold 2 is dropped
    watch_drop(2, 0, 20000.0, "fold 2 dropped");
    expect_no_result("while res_ready is low");
    if (!res_valid)
      fail("res_valid is low with two results waiting");
    check_counts(3, 0, 1, "with two results waiting");

    // one entry freed
    take_one_result(word, "fold 0");
    check_exact(word, expect_words[0][0], 0, "fold 0 after waiting");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED, "one of two taken");
    check_counts(3, 0, 1, "one of two taken");

    ready_mode = 2;
    get_result(word, cycle, "fold 1", 1000.0);
    check_exact(word, expect_words[0][1], 1, "fold 1 after waiting");
    get_result(word, cycle, "fold 3", 40000.0);
    check_exact(word, expect_words[0][3], 3, "fold 3 after the drop");
    ready_mode = 1;
    check_snapshot(0, 3, word, 4, "after the drop");
    check_counts(4, 0, 1, "after the drop");

    // two more wait, and a clk_core capture hands them over
    ready_mode = 0;
    wait_result_count(6, 40000.0, "folds 4 and 5 with res_ready low");
    expect_no_result("before the capture");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED | STATUS_RESULT_FULL, "folds 4 and 5 waiting");
    check_core_capture({9'd4, expect_words[0][4][38:0]}, {9'd5, expect_words[0][5][38:0]}, "clk_core capture");
    check_status_bits(STATUS_SETTLED, STATUS_ENABLED, "after the capture");
    get_result(word, cycle, "fold 6, collected across the capture", 40000.0);
    check_exact(word, expect_words[0][6], 6, "fold 6 across the capture");
    check_counts(7, 0, 1, "after the capture");
  endtask

  // adc_valid gaps early, in the middle and at the end of a fold, at a boundary and one pair after one
  task automatic run_gaps();
    logic [47:0] word;
    longint      cycle;
    longint      exact_start;
    longint      boundary_start;
    longint      late_start;
    int          exact_window [$];
    int          boundary_window [$];
    int          late_window [$];
    deadline = 150000.0;
    load_case(0, "periodic");
    check_periodic_case();
    configure(0);
    ready_mode = 1;
    start_stream(0, case_length[0], 1);

    request_gap(1000, 1);
    request_gap(stream_pairs + 4000, 3);
    request_gap(stream_pairs + 2000, 26);
    exact_start = stream_pairs;
    request_gap(exact_start + FOLD_PAIRS - 1, 2);
    request_gap(stream_pairs + 100, 30);
    exact_start = stream_pairs;
    capture_window(gap_edge, 31);
    exact_window = window_lines;
    request_gap(exact_start + FOLD_PAIRS, 1);
    boundary_start = stream_pairs;
    capture_window(gap_edge, 27);
    boundary_window = window_lines;

    // The last gap comes one pair into a fold, while the core still finishes the fold before it,
    // so the gap must wait for the finish and then abort the one-pair fold.
    request_gap(boundary_start + FOLD_PAIRS + 100, 30);
    late_start = stream_pairs;
    capture_window(gap_edge, 31);
    late_window = window_lines;
    request_gap(late_start + FOLD_PAIRS + 1, 1);

    get_result(word, cycle, "fold after the long gap", 40000.0);
    check_invariants(word, expect_words[0][0], 0, "fold after the long gap");
    window_lines = exact_window;
    check_start(word, expect_words[0][0], "fold after the long gap");
    get_result(word, cycle, "fold after the boundary gap", 40000.0);
    check_invariants(word, expect_words[0][0], 1, "fold after the boundary gap");
    window_lines = boundary_window;
    check_start(word, expect_words[0][0], "fold after the boundary gap");
    get_result(word, cycle, "fold before the one-pair gap", 40000.0);
    check_invariants(word, expect_words[0][0], 2, "fold before the one-pair gap");
    window_lines = late_window;
    check_start(word, expect_words[0][0], "fold before the one-pair gap");
    check_counts(3, 7, 0, "after the gaps");
  endtask

  // configuration B written during fold 1, then hresetn in a transfer during fold 2
  task automatic run_config_change();
    logic [47:0] word;
    longint      cycle;
    deadline = 100000.0;
    load_case(0, "config_change");
    load_writes(CHANGE_SLOT, {case_folder, "config_change/config_b.hex"});
    configure(0);
    ready_mode = 1;
    start_stream(0, case_length[0], 1);

    wait_pairs(FOLD_PAIRS + 2000);
    for (int k = 0; k < config_count[CHANGE_SLOT]; k++)
      write_register(config_words[CHANGE_SLOT][2 * k][11:0], config_words[CHANGE_SLOT][2 * k + 1]);
    for (int k = 0; k < 2; k++) begin
      get_result(word, cycle, $sformatf("fold %0d", k), 40000.0);
      check_exact(word, expect_words[0][k], k, $sformatf("fold %0d under A", k));
      check_snapshot(0, k, word, k + 1, $sformatf("after fold %0d", k));
    end

    wait_pairs(2 * FOLD_PAIRS + 3000);
    write_register(REG_THRESHOLD, 32'h0000_0100);
    #(random_time(6.0));
    pulse_bus_reset(2);
    check_register(REG_CTRL, CTRL_DEFAULT, "first read after hresetn in fold 2");
    get_result(word, cycle, "fold 2", 40000.0);
    check_exact(word, expect_words[0][2], 2, "fold 2 under B, finished after hresetn");
    check_snapshot(0, 2, word, 3, "after fold 2");
    wait_pairs(4 * FOLD_PAIRS + 300);
    check_status(0, "one fold after hresetn");
    expect_no_result("after hresetn in fold 2");
    check_counts(3, 0, 0, "after the configuration change");
    run_pending_replaced();
  endtask

  // A set captured just ahead of a boundary must not hide the older pending one. Each trial makes
  // mask 0000 (set A) pending inside fold k and then writes TRIM1 again with its own value (set B),
  // so both sets give the all-zero result of no antenna enabled, and folds k + 1 and k + 2 must
  // have it whichever boundary takes B.
  localparam int PENDING_TRIALS = 5;

  // B's data phase ends on the hclk edge nearest 2 ns before fold k's last pair. Trials are three
  // folds apart, which moves hclk about 1 ns against the stream, so five trials place B at five
  // offsets across the whole hclk period.
  localparam real PENDING_TARGET = -2.0;

  task automatic run_pending_replaced();
    logic [47:0] word;
    longint      cycle;
    longint      fold_start;
    realtime     last_pair;
    realtime     target;
    realtime     completion [PENDING_TRIALS];
    real         offsets [$];
    real         widest;
    logic [11:0] trim1;
    int          trial;
    string       what;
    deadline = $realtime + real'(3 * PENDING_TRIALS + 4) * FOLD_PAIRS * ADC_PERIOD;
    load_case(1, "periodic");
    reset_block(40.0, 40.0, 8);
    configure(1);
    ready_mode = 1;
    start_stream(case_start[1], case_start[1] + case_length[1], 1);
    trim1 = REG_TRIM0 + 12'd4;

    for (trial = 0; trial < PENDING_TRIALS; trial++) begin
      fold_start = longint'(3 * trial) * FOLD_PAIRS;

      // set A
      wait_pairs(fold_start + 200);
      write_register(REG_CTRL, 32'h1);
      wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, $sformatf("mask 0000 in trial %0d", trial));
      if (stream_pairs > fold_start + FOLD_PAIRS - 500)
        fail($sformatf("bench: mask 0000 of trial %0d was not pending 500 pairs before the boundary", trial));

      // set B
      wait_pairs(fold_start + FOLD_PAIRS - 40);
      last_pair = last_adc_edge + real'(fold_start + FOLD_PAIRS - stream_pairs) * ADC_PERIOD;
      target = last_pair + PENDING_TARGET;
      do
        @(posedge hclk);
      while ($realtime + 3.0 * BUS_PERIOD < target - BUS_PERIOD / 2.0);
      write_register(trim1, shadow[trim1 >> 2]);
      completion[trial] = bus_ready_time - BUS_DRIVE;

      // all four antennas again from fold k + 3
      wait_pairs(fold_start + 2 * FOLD_PAIRS + 200);
      write_register(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, $sformatf("mask 1111 after trial %0d", trial));
    end

    // the trials must leave no hclk phase uncovered
    for (trial = 0; trial < PENDING_TRIALS; trial++)
      offsets.push_back(completion[trial] - fold_end_times[3 * trial]);
    offsets.sort();
    widest = offsets[0] + BUS_PERIOD - offsets[PENDING_TRIALS - 1];
    for (int k = 1; k < PENDING_TRIALS; k++)
      if (offsets[k] - offsets[k - 1] > widest)
        widest = offsets[k] - offsets[k - 1];
    $display("TRIM1 writes end %0.3f to %0.3f ns from the last pair, widest step %0.3f ns", offsets[0],
             offsets[PENDING_TRIALS - 1], widest);
    if (widest > 1.5)
      fail($sformatf("bench: the TRIM1 writes leave a step of %0.3f ns in the hclk period", widest));

    for (int fold = 0; fold <= 3 * PENDING_TRIALS; fold++) begin
      trial = fold / 3;
      what = $sformatf("pending set trials, fold %0d", fold);
      if (fold % 3 != 0)
        what = $sformatf("%s, TRIM1 written %0.3f ns from the last pair of fold %0d", what,
                         completion[trial] - fold_end_times[3 * trial], 3 * trial);
      get_result(word, cycle, what, 40000.0);
      if (fold % 3 == 0)
        check_exact(word, expect_words[1][0], fold, what);
      else
        check_exact(word, '0, fold, {what, ", mask 0000"});
    end
    check_counts(3 * PENDING_TRIALS + 1, 0, 0, "after the pending set trials");
  endtask

  // cases back to back, each configured during the last fold of the one before
  task automatic run_cases(input string names [CASE_SLOTS]);
    logic [47:0] word;
    longint      cycle;
    longint      fold_start;
    int          sequence_number;
    string       what;
    deadline = 250000.0;
    for (int slot = 0; slot < CASE_SLOTS; slot++)
      load_case(slot, names[slot]);
    configure(0);
    ready_mode = 1;
    start_stream(0, case_start[CASE_SLOTS - 1] + case_length[CASE_SLOTS - 1], 0);

    sequence_number = 0;
    for (int slot = 0; slot < CASE_SLOTS; slot++)
      for (int k = 0; k < expect_count[slot]; k++) begin
        what = $sformatf("%s fold %0d", names[slot], k);
        if (slot + 1 < CASE_SLOTS && k == expect_count[slot] - 1) begin
          fold_start = longint'(sequence_number) * FOLD_PAIRS;
          wait_pairs(fold_start + 200);
          apply_config(slot + 1);
          wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, $sformatf("configuration of %s", names[slot + 1]));
          if (stream_pairs > fold_start + FOLD_PAIRS - 500)
            fail($sformatf("bench: the configuration of %s was not in place before the boundary", names[slot + 1]));
        end
        get_result(word, cycle, what, 40000.0);
        check_exact(word, expect_words[slot][k], sequence_number, what);
        sequence_number++;
        check_snapshot(slot, k, word, sequence_number, {"after ", what});
      end

    while (stream_position < stream_end)
      @(posedge clk_adc);
    repeat (2000)
      @(posedge clk_core);
    expect_no_result("after the cases");
    check_counts(sequence_number, 0, 0, "after the cases");
    check_status(STATUS_ENABLED, "after the cases");
  endtask

  // antenna enable: a new mask at every fold boundary, each written at pair 200 of the fold before
  task automatic run_antenna_enable();
    logic [47:0] word;
    longint      cycle;
    longint      fold_start;
    longint      span;
    int          folds;
    int          writes;
    string       what;
    deadline = 170000.0;
    load_case(0, "antenna_enable");
    load_fold_writes({case_folder, "antenna_enable/fold_writes.hex"});
    folds = expect_count[0];
    configure(0);
    ready_mode = 1;
    start_stream(0, case_length[0], 0);

    for (int fold = 0; fold <= folds; fold++) begin
      if (fold + 1 < folds) begin
        fold_start = longint'(fold) * FOLD_PAIRS;
        wait_pairs(fold_start + 200);
        if (stream_pairs > fold_start + 300)
          fail($sformatf("bench: the writes for fold %0d start at pair %0d of fold %0d", fold + 1,
                         stream_pairs - fold_start, fold));
        writes = 0;
        for (int k = 0; k < fold_write_count; k++)
          if (fold_write_fold[k] == fold + 1) begin
            write_register(fold_write_address[k], fold_write_data[k]);
            writes++;
          end
        if (writes == 0)
          stop($sformatf("bench: no writes for fold %0d", fold + 1));
        wait_status(STATUS_CONFIG_BUSY, 0, 2000.0, $sformatf("configuration of fold %0d", fold + 1));
        if (stream_pairs > fold_start + FOLD_PAIRS - 500)
          fail($sformatf("CONFIG_BUSY fell at pair %0d of fold %0d, less than 500 pairs before the boundary",
                         stream_pairs - fold_start, fold));

        // bits 3:1 and 31:8 read 0, so an all-ones write reads back as 0xF1
        check_register(REG_CTRL, shadow[REG_CTRL >> 2], $sformatf("CTRL written for fold %0d", fold + 1));
      end

      // the result of the fold before arrives while this one is collected
      if (fold > 0) begin
        what = $sformatf("antenna_enable fold %0d", fold - 1);
        get_result(word, cycle, what, 40000.0);
        check_exact(word, expect_words[0][fold - 1], fold - 1, what);
        if (fold - 1 < fold_end_cycles.size()) begin
          span = cycle - fold_end_cycles[fold - 1];
          $display("fold %0d: %0d clk_core cycles from its last pair to its result", fold - 1, span);
          if (span > 16282)
            fail($sformatf("%s: %0d cycles from the last pair to the result, more than a fold", what, span));
        end else begin
          fail($sformatf("%s: result before the fold's last pair", what));
        end
        check_snapshot(0, fold - 1, word, fold, {"after ", what});
      end
    end

    while (stream_position < stream_end)
      @(posedge clk_adc);
    repeat (2000)
      @(posedge clk_core);
    expect_no_result("after the antenna enable case");
    check_counts(folds, 0, 0, "after the antenna enable case");
    check_status(STATUS_ENABLED, "after the antenna enable case");
  endtask

  // main
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_word());
    core_reset_length = real'($ceil((3.0 * BUS_PERIOD + 3.0 * core_period) * 1000.0)) / 1000.0;
    adc_reset_length = real'($ceil((3.0 * ADC_PERIOD + 3.0 * core_period) * 1000.0)) / 1000.0;
    for (int slot = 0; slot < HISTORY; slot++)
      history_line[slot] = -1;
    $display("run %s, seed %0d, clk_core %0.4f ns, reset lengths %0.3f and %0.3f ns, cases from %s", test_name, seed,
             core_period, core_reset_length, adc_reset_length, case_folder);
    clocks_armed = 1;

    reset_block(40.0, 40.0, 8);
    monitor_on = 1;

    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_adc": run_reset_adc();
      "reset_bus": run_reset_bus();
      "reset_all": run_reset_all();
      "reset_config": run_reset_config();
      "reset_fifo": run_reset_fifo();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "config_change": run_config_change();
      "cases": run_cases('{"phases", "dominant", "wrap", "levels", "boundary"});
      "antenna_enable": run_antenna_enable();
      default: stop($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
