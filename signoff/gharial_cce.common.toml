# The part of the sign-off configuration that both speed grades and the 800 MHz part's
# metal-only ECO share: port budgets that the locked limits leave open, macros, inserted scan,
# allowed structures, crossings and power. It holds no design file, goal, period or limit:
# each part's own configuration includes its locked limits beside this file and sets those.
patience = 3

# Port budgets that the locked limits leave open. The ready signals take the budgets of
# the data they travel with; in the shift mode every port has a fifth of the 10 ns period.
# The scan ports' functional budget is each part's own.
[[timing.port]]
name = "ack_ready"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "upd_ready"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Scan chains are stitched in the layout; functional comparisons hold them off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["upd_data[13]", "upd_data[14]", "upd_data[15]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]", "upd_data[78]", "upd_data[79]", "upd_data[80]", "upd_data[81]", "upd_data[82]", "upd_data[83]", "upd_data[84]", "upd_data[85]", "upd_data[86]", "upd_data[87]", "upd_data[88]", "upd_data[89]", "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]", "upd_data[95]"]
reason = "reserved bits of the update record, driven 0 as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ack_data[10]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[122]", "ack_data[123]", "ack_data[124]", "ack_data[125]", "ack_data[126]", "ack_data[127]", "axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "reserved ACK bits, AXI protection and the byte offset of a word address are ignored, as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-register synchronizer on clk"

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
