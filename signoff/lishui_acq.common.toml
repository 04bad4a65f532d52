# Macros, modes and listed structure of lishui_acq

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan flops, chains and their ports come after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# AHB-Lite ports that the register file never uses
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer completes with OKAY, so hresp is tied low (interface description, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are 32-bit words at word addresses, and a transfer is taken on htrans[1] alone, which is high for NONSEQ and SEQ"

# clock-domain crossings (specification, clocks and modes; interface description, resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.write_pointer_gray", "u_ingest.u_fifo.read_pointer_gray", "u_ingest.gap_request",
  "u_ingest.gap_acknowledge", "u_regs.config_request", "u_regs.config_acknowledge", "u_regs.status_request",
  "u_regs.status_acknowledge"]
reason = "Gray pointers of the ADC FIFO, the gap flag and its acknowledge, and the request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_detect.res_valid", "u_detect.spare_valid", "u_detect.res_data", "u_detect.spare_data", "u_detect.dropped"]
reason = "rst_core_n closes the result port at the pin, on res_valid and on the result buffer's copy of res_ready, because its synchronized copy resets the buffer two or three edges late; a buffer flop that the pin's edge leaves unsettled is cleared by that synchronized reset before rst_core_n can rise (interface description, resets)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
reason = "each fast reset is asynchronous at its pin and enters a synchronizer of every domain it reaches on D, since no scan flop has an asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_core_bus_reset.u_sync.sync_stage"]
reason = "hresetn is synchronous to hclk, where the register file takes it directly, and enters the clk_core domain through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.storage"]
to = ["u_dc_trim.out_data"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_registers"]
to = ["u_regs.config_captured"]
reason = "the configuration set is held while its request crosses, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.status_registers"]
reason = "the status set is held while its request crosses, and the register file copies it on the synchronized request"

[[crossing]]
scheme = "static"
from = ["test_occ_sel"]
reason = "the tester sets test_occ_sel before a pattern's shift and holds it through the pattern (scan and clock control, capture sequence)"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
to = ["scan_out"]
reason = "in capture the chains' last flops capture on their own domain's pulses, and the tester reads scan_out only in the following shift, on clk_scan"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "in func the scan outputs show the chains' last flops, which nothing reads outside test; the constraints bound them by one clk_scan period and give them no hold relation (scan and clock control)"
