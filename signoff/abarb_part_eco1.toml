include = ["signoff/abarb_part_eco1.limits.toml", "signoff/abarb_part_eco1.frozen.toml"]
design = "designs/abarb_part_eco1.json"
patience = 2

[files]
synth = "build/eco1/part/1_synth.v"
odb = "build/eco1/part/6_final.odb"
gds = "build/eco1/part/6_final.gds"

# The ECO starts from the released partition (part-route-5, rebuilt by make
# part-final). Only new cells are placed: every released cell keeps its
# place, and the ports, pins and outline stay, so the top is unchanged. The
# exceptions and their reason are written by make part-eco1-frozen.
[frozen]
start = "build/part/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[timing.port]]
name = "*"
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[4]"
input_ns = [0.025, 4.0]

[[timing.port]]
name = "scan_out[4]"
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/abarb_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/abarb_part/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle"]
reason = "toggle handshake of the ring node, each toggle through a two-stage abarb_sync into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst"]
to = ["u_ring_node.u_reset_sync.stage_1"]
reason = "the ring reset enters core_clk through a two-stage abarb_sync, which resets the core side of the ring node's handshake; in ring_clk it is a synchronous reset from the top's ring reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.out_data", "u_ring_node.captured_data", "u_ring_node.captured_error"]
reason = "held by the handshake (the frame register is out_data in the netlist, since it drives the node's output): the frame does not change while a request is pending, and the captured result does not change from its capture until the next request"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is low in functional operation and changes between shift and capture only with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "the partition index is tied to a constant per copy at the top (its generate index) and never changes"
