// Scan shift through all 16 chains of the netlist, in four-state logic
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int MIN_COMPARE = 64;

  reg         clk_core = 1'b0;
  reg         clk_adc = 1'b0;
  reg         hclk = 1'b0;
  reg         clk_scan = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_adc_n = 1'b0;
  reg         hresetn = 1'b0;
  reg  [95:0] adc_data = 96'd0;
  reg         adc_valid = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'd0;
  reg         hready = 1'b1;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg  [1:0]  test_occ_sel = 2'b01;
  reg  [15:0] scan_in = 16'bx;
  wire [15:0] scan_out;
  wire [47:0] res_data;
  wire        res_valid;
  reg         res_ready = 1'b0;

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

  // functional clocks keep running in shift
  always #0.5 clk_core = ~clk_core;
  always #1.0016 clk_adc = ~clk_adc;
  always #2.5 hclk = ~hclk;

  // chain list
  int          length [CHAINS];
  string       domain [CHAINS];
  bit          listed [CHAINS];
  int          list_errors = 0;
  int          longest = 0;

  task automatic read_chains(input string path);
    int    file;
    int    fields;
    int    chain;
    int    flops;
    string line;
    string chain_domain;
    string first_flop;
    string last_flop;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open the chain list %s", path);
      list_errors++;
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) begin
        continue;
      end
      fields = $sscanf(line, "%d %s %d %s %s", chain, chain_domain, flops, first_flop, last_flop);
      if (fields != 5 || chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("unreadable chain list line: %s", line);
        list_errors++;
      end else if (listed[chain]) begin
        $display("chain %0d is listed twice", chain);
        list_errors++;
      end else begin
        listed[chain] = 1'b1;
        length[chain] = flops;
        domain[chain] = chain_domain;
        if (flops > longest) begin
          longest = flops;
        end
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!listed[i]) begin
        $display("chain %0d is missing from the chain list", i);
        list_errors++;
      end
    end
  endtask

  // shift
  // Cycle c drives pattern[c] on scan_in while clk_scan is low and strobes scan_out just before the
  // rising edge, so a chain of L flops returns pattern[c - L] in cycle c.
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  int                cycles;

  task automatic shift(input int count);
    for (int c = 1; c <= count; c++) begin
      #2.5;
      scan_in = pattern[c];
      #2.0;
      observed[c] = scan_out;
      #0.5;
      clk_scan = 1'b1;
      #5.0;
      clk_scan = 1'b0;
    end
  endtask

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic string polarity(input bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  // The smallest delay at which scan_out repeats scan_in with one fixed polarity, or -1.
  task automatic measure(input int chain, output int delay, output bit inverted);
    bit                matched;
    logic              bit_out;
    logic [CHAINS-1:0] word_out;
    logic [CHAINS-1:0] word_in;
    inverted = 1'b0;
    for (delay = 0; delay <= cycles - MIN_COMPARE; delay++) begin
      matched = 1'b1;
      for (int c = delay + 1; c <= cycles && matched; c++) begin
        word_out = observed[c];
        word_in = pattern[c - delay];
        bit_out = word_out[chain];
        if (!known(bit_out)) begin
          matched = 1'b0;
        end else if (c == delay + 1) begin
          inverted = bit_out ^ word_in[chain];
        end else if ((bit_out ^ word_in[chain]) != inverted) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return;
      end
    end
    delay = -1;
  endtask

  // check
  initial begin
    string             path;
    int                seed;
    int                failed_chains [$];
    int                measured;
    bit                inverted;
    int                early_known;
    int                late_unknown;
    bit                good;
    logic              bit_out;
    logic [CHAINS-1:0] word_out;
    string             listed_text;
    string             measured_text;
    string             early_text;
    string             verdict_text;
    string             failed_list;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "scan_chains.tsv";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);
    if (list_errors != 0) begin
      $display("SCAN SHIFT FAIL: the chain list %s is not usable", path);
      $finish;
    end

    cycles = longest + MARGIN;
    pattern = new[cycles + 1];
    observed = new[cycles + 1];
    // Each chain's bit flips with a chance of 1/8 per cycle. That halves the switching in the logic
    // behind the flops, and the run time with it, and still gives dozens of edges in every window.
    pattern[0] = 'x;
    pattern[1] = $random(seed);
    for (int c = 2; c <= cycles; c++) begin
      pattern[c] = pattern[c - 1] ^ ($random(seed) & $random(seed) & $random(seed));
    end

    // Each clock controller needs a few cycles of its own clock with scan_en high before it passes
    // clk_scan, because its synchronizer flops have no reset and start unknown.
    #20;
    shift(cycles);

    // per chain
    // The flops start unknown and scan_in is unknown until the shift, so a sound chain of L flops
    // shows no known value in its first L cycles. A known value there means a shorter path.
    for (int i = 0; i < CHAINS; i++) begin
      measure(i, measured, inverted);
      early_known = 0;
      late_unknown = 0;
      for (int c = 1; c <= cycles; c++) begin
        word_out = observed[c];
        bit_out = word_out[i];
        if (c <= length[i] && known(bit_out) && early_known == 0) begin
          early_known = c;
        end
        if (c > length[i] && !known(bit_out)) begin
          late_unknown++;
        end
      end
      good = measured == length[i] && inverted == length[i][0] && early_known == 0 && late_unknown == 0;
      listed_text = $sformatf("%0d %s", length[i], polarity(length[i][0]));
      if (measured < 0) begin
        measured_text = "none";
      end else begin
        measured_text = $sformatf("%0d %s", measured, polarity(inverted));
      end
      if (early_known == 0) begin
        early_text = "none";
      end else begin
        early_text = $sformatf("cycle %0d", early_known);
      end
      if (good) begin
        verdict_text = "ok";
      end else begin
        verdict_text = "FAIL";
      end
      $display("chain %2d  %-8s  listed %-13s  measured %-13s  known early: %-11s  unknown late: %-4d  %s",
               i, domain[i], listed_text, measured_text, early_text, late_unknown, verdict_text);
      if (!good) begin
        failed_chains.push_back(i);
      end
    end

    if (failed_chains.size() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      failed_list = "";
      foreach (failed_chains[k]) begin
        failed_list = {failed_list, $sformatf(" %0d", failed_chains[k])};
      end
      $display("SCAN SHIFT FAIL: chains%s", failed_list);
    end
    $finish;
  end

endmodule
