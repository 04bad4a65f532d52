module acq_chresp_ram (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro draws its clock energy on every edge whatever ce_in is, so its
  // clock is stopped in cycles that clock_enable leaves out. clock_enable must
  // be high in every cycle in which enable is.
  logic macro_clock;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
