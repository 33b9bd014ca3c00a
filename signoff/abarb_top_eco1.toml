include = "signoff/abarb_top_eco1.limits.toml"
design = "designs/abarb_top_eco1.json"
patience = 3

[vars]
part_views = "build/eco1/part_views"

# The top's own synthesis is the release's: the partition is a black box in
# it, and its ports did not change.
[files]
synth = "build/top/results/1_2_yosys.v"
odb = "build/eco1/top/results/6_final.odb"
gds = "build/eco1/top/results/6_final.gds"

[frozen]
start = "build/top/results/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "via"]
reason = "ECO 1 changes only the inside of the partition, whose LEF keeps the released pins and outline with its obstructions within the released ones (make part-eco1-views), so the top's final database is the released one: every cell, connection, place, clock tree cell, wire and pin stays as it was"

[[mode]]
name = "func"
sdc = ["flow/abarb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/abarb_top/shift.sdc"]

# The ECO's partition, placed six times. The top's layout was made with the
# released LEF, which stays the partition's abstract: the ECO's shapes lie
# within its obstructions (make part-eco1-views compares the ECO's own LEF).
[[macro]]
name = "abarb_part"
lef = "build/part_views/abarb_part.lef"
gds = "build/eco1/part/6_final.gds"
lib = { slow = "$part_views/abarb_part_slow.lib", typical = "$part_views/abarb_part_typical.lib", fast = "$part_views/abarb_part_fast.lib" }
report = "build/signoff/abarb_part_eco1/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, "abarb_part/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains through the top's flops and the partitions are stitched after placement, which rewires each partition's scan_in pins to the chain's previous flop"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_node.request_toggle", "u_ring_head.u_node.acknowledge_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.*"]
to = ["u_ring_head.u_node.u_reset_sync.stage_1"]
reason = "ring node 0 brings its ring reset into core_clk through a two-stage abarb_sync"

[[crossing]]
scheme = "other"
from = ["u_ring_reset.part_rst*"]
to = ["g_part[*].u_part.ring_rst"]
reason = "each partition's ring_rst pin goes to its ring-domain registers and, inside the partition, through its own two-stage abarb_sync into core_clk, which the partition's crossings check verifies"

[[allow]]
what = "constant_output"
names = ["merge_data[298]", "merge_data[299]", "merge_data[300]", "merge_data[301]", "merge_data[302]", "merge_data[303]", "merge_data[304]", "merge_data[305]", "merge_data[306]", "merge_data[307]", "merge_data[308]", "merge_data[309]", "merge_data[310]", "merge_data[311]", "merge_data[312]", "merge_data[313]", "merge_data[314]", "merge_data[315]", "merge_data[316]", "merge_data[317]", "merge_data[318]"]
reason = "bits 30:10 of the merged record's unit ID are zero by the interface: a line record with any of them set is dropped at the line input, and a gap report carries them as zero"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_node.out_data", "u_ring_head.u_node.captured_data", "u_ring_head.u_node.captured_error"]
reason = "the frame register (out_data in the netlist, since it drives the node's output) holds while its request is pending, and the captured result holds until the acknowledge has crossed back"

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3528]
output_ns = [0.0, 0.3528]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "line_a_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "line_b_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "merge_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cap_in_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cap_out_*"
modes = ["shift"]
output_ns = [0.0, 0.590]
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
