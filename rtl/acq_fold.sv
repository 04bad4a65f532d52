// Fold accumulator of one antenna over two ping-pong banks.
// An update reads its word from the collecting bank at the end of the update
// cycle, adds the four new samples to the read word in the next cycle and
// writes the sums back in the cycle after, always to the bank that the update
// started in. The correlator reads the other bank with two cycles of latency.
module acq_fold (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         update_read_next,
  input  logic         update_valid,
  input  logic         update_first,
  input  logic [7:0]   update_address,
  input  logic [47:0]  update_samples,
  input  logic         fold_bank,
  input  logic         correlator_busy,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [1:0][127:0] bank_read_data;
  logic [1:0]        bank_clock_enable;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;

  logic [1:0]        collect_read;
  logic [1:0]        correlator_read;

  logic              add_valid;
  logic              add_bank;
  logic [7:0]        add_address;
  logic [47:0]       add_samples;
  logic [1:0][7:0]   add_select;
  logic [127:0]      add_word;
  logic [127:0]      add_sums;

  logic              write_valid;
  logic              write_clock;
  logic              write_bank;
  logic [7:0]        write_address;
  logic [127:0]      write_data;

  logic [1:0][7:0]   read_select;

  // add stage
  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_bank <= fold_bank;
    add_address <= update_address;
    add_samples <= update_samples;
  end

  // The first symbol reads nothing, and a bank gives unknown data after a
  // cycle without enable, so the read word is masked rather than muxed.
  // Each 16-bit lane has its own copy of the bank selects, which holds a
  // select at 16 loads. The keep stops synthesis from merging the copies.
  for (genvar s = 0; s < 8; s++) begin : g_sum
    logic [5:0] sample;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        add_select[0][s] <= 1'b0;
        add_select[1][s] <= 1'b0;
      end else begin
        add_select[0][s] <= collect_read[0];
        add_select[1][s] <= collect_read[1];
      end
    end

    assign add_word[16*s +: 16] = (bank_read_data[0][16*s +: 16] & {16{add_select[0][s]}}) | (bank_read_data[1][16*s +: 16] & {16{add_select[1][s]}});
    assign sample = add_samples[6*s +: 6];

    // Sklansky add of the sign-extended sample, with its prefix nets kept.
    // ABC remapped the flattened add as a ripple of up to 12 MAJ cells, which
    // put this path at 1,034 ps from the macro clock at synthesis. The keep
    // holds most of the tree, though ABC may still ripple the last bits from
    // a kept carry. A kept net keeps its driver, so prefix terms that no
    // later level reads are not built.
    logic [15:0]            addend;
    logic [15:0]            bit_propagate;
    (* keep *) logic [4:0][14:0] generate_prefix;
    (* keep *) logic [4:0][14:0] propagate_prefix;

    assign addend = {{10{sample[5]}}, sample};
    assign bit_propagate = add_word[16*s +: 16] ^ addend;
    assign generate_prefix[0] = add_word[16*s +: 15] & addend[14:0];
    assign propagate_prefix[0] = bit_propagate[14:0];

    for (genvar l = 0; l < 4; l++) begin : g_level
      for (genvar i = 0; i < 15; i++) begin : g_bit
        if ((i >> l) % 2 == 1) begin : g_combine
          localparam int J = ((i >> l) << l) - 1;

          assign generate_prefix[l+1][i] = generate_prefix[l][i] | (propagate_prefix[l][i] & generate_prefix[l][J]);

          if (l < 3 && (i >> (l + 1)) != 0) begin : g_propagate
            assign propagate_prefix[l+1][i] = propagate_prefix[l][i] & propagate_prefix[l][J];
          end else begin : g_last
            assign propagate_prefix[l+1][i] = propagate_prefix[l][i];
          end
        end else begin : g_pass
          assign generate_prefix[l+1][i] = generate_prefix[l][i];
          assign propagate_prefix[l+1][i] = propagate_prefix[l][i];
        end
      end
    end

    assign add_sums[16*s +: 16] = bit_propagate ^ {generate_prefix[4], 1'b0};
  end

  // write-back stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  // The write-back registers load only for an update, which keeps the
  // write data pins of both banks still between updates. The gate also
  // matches the macro clock's own gate at the far end of the read and add.
  acq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bank <= add_bank;
    write_address <= add_address;
    write_data <= add_sums;
  end

  // bank ports
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic collect_write;

    assign collect_read[b] = update_valid & ~update_first & (fold_bank == b);
    assign collect_write = write_valid & (write_bank == b);
    assign correlator_read[b] = read_enable & (fold_bank != b);

    assign bank_enable[b] = collect_read[b] | collect_write | correlator_read[b];
    assign bank_write[b] = collect_write;

    // An idle collecting bank keeps the update address, which changes once
    // an update, rather than follow the correlator's read address.
    always_comb begin
      if (collect_write) begin
        bank_address[b] = write_address;
      end else if (fold_bank == b) begin
        bank_address[b] = update_address;
      end else begin
        bank_address[b] = read_address;
      end
    end

    // Each term is the cycle ahead of an access. The bank never swaps in the
    // cycle that completes a pair, and never while the correlator is busy, so
    // the current bank is the next cycle's bank for both reads. correlator_busy
    // covers every cycle of read_enable and a few after it.
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_clock_enable[b] <= 1'b1;
      end else begin
        bank_clock_enable[b] <= (update_read_next & (fold_bank == b)) | (add_valid & (add_bank == b)) | (correlator_busy & (fold_bank != b));
      end
    end

    acq_fold_ram u_ram (
      .clk          (clk),
      .clock_enable (bank_clock_enable[b]),
      .test_enable  (test_enable),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (bank_read_data[b])
    );
  end

  // The correlator goes on reading through a reset of the sample stream
  // alone, so its read path takes no reset. Its selects are copied by lane
  // as in the add stage.
  for (genvar s = 0; s < 8; s++) begin : g_read
    (* keep *) always_ff @(posedge clk) begin
      read_select[0][s] <= correlator_read[0];
      read_select[1][s] <= correlator_read[1];
    end

    always_ff @(posedge clk) begin
      read_data[16*s +: 16] <= (bank_read_data[0][16*s +: 16] & {16{read_select[0][s]}}) | (bank_read_data[1][16*s +: 16] & {16{read_select[1][s]}});
    end
  end

  // every access finds its bank clocked
  for (genvar b = 0; b < 2; b++) begin : g_clock_check
    assert property (@(posedge clk) disable iff (reset) !bank_enable[b] || bank_clock_enable[b]);
  end

endmodule
