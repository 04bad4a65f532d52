// Asynchronous FIFO with Gray-coded pointers.
// Each side keeps a binary pointer for its own addressing and a Gray copy that
// crosses to the other side through a synchronizer. After its reset, each side
// waits until it has seen the other side's pointer at zero since that reset
// began, because until then the other side may still count words written or
// read before the reset.
module acq_async_fifo #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int READ_GROUPS = 8;
  localparam int GROUP_BITS = WIDTH / READ_GROUPS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_gray_synced;
  logic                    write_reset_delayed;
  logic                    write_flushed;
  logic                    write_accept;
  logic                    full;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_synced;
  logic                    read_reset_delayed;
  logic                    read_flushed;
  logic                    read_accept;
  logic                    empty;
  logic [READ_GROUPS-1:0][ADDRESS_BITS-1:0] read_address;

  // pointer crossings
  acq_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .in  (read_pointer_gray),
    .out (read_pointer_gray_synced)
  );

  acq_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .in  (write_pointer_gray),
    .out (write_pointer_gray_synced)
  );

  // write side
  assign full = write_pointer_gray == {~read_pointer_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                       read_pointer_gray_synced[POINTER_BITS-3:0]};
  assign write_ready = write_flushed & ~write_reset & ~full;
  assign write_accept = write_enable & write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  // The pointers keep registers of their own. Synthesis otherwise merges each
  // Gray top bit into its binary twin and the binary read pointer into the
  // read-address copies, which leaves the RTL's pointer bits without partners
  // in the netlist.
  (* keep *) always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // wait for the read pointer at zero after a reset
  always_ff @(posedge write_clk) begin
    write_reset_delayed <= write_reset;
  end

  always_ff @(posedge write_clk) begin
    if (write_reset & ~write_reset_delayed) begin
      write_flushed <= read_pointer_gray_synced == '0;
    end else if (read_pointer_gray_synced == '0) begin
      write_flushed <= 1'b1;
    end
  end

  // read side
  assign empty = read_pointer_gray == write_pointer_gray_synced;
  assign read_valid = read_flushed & ~read_reset & ~empty;
  assign read_accept = read_enable & read_valid;
  assign read_pointer_next = read_pointer + 1'b1;

  (* keep *) always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Each group of read-data bits selects its word with its own copy of the
  // read address, which follows read_pointer. One pointer drove every
  // multiplexer of the word through five buffer levels. The keep stops
  // synthesis from merging the copies.
  for (genvar g = 0; g < READ_GROUPS; g++) begin : g_read_group
    (* keep *) always_ff @(posedge read_clk) begin
      if (read_reset) begin
        read_address[g] <= '0;
      end else if (read_accept) begin
        read_address[g] <= read_pointer_next[ADDRESS_BITS-1:0];
      end
    end

    assign read_data[GROUP_BITS*g +: GROUP_BITS] = storage[read_address[g]][GROUP_BITS*g +: GROUP_BITS];
  end

  // wait for the write pointer at zero after a reset
  always_ff @(posedge read_clk) begin
    read_reset_delayed <= read_reset;
  end

  always_ff @(posedge read_clk) begin
    if (read_reset & ~read_reset_delayed) begin
      read_flushed <= write_pointer_gray_synced == '0;
    end else if (write_pointer_gray_synced == '0) begin
      read_flushed <= 1'b1;
    end
  end

endmodule
