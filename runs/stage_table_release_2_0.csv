# Stage table of release 2.0, transcribed from its run records (not written by a script) in the columns of scripts/stage_table.py
# Sources: runs/release_2_0.rst, runs/part_route_5.rst, runs/top_route_12.rst, runs/top_route_13.rst, runs/signoff.csv.
# Release 2.0 rebuilt the partition's final database and the top's clock-tree, routed and final databases of
#   part-route-5, top-route-12 and top-route-13 byte for byte, so those runs' readings of the same stages are
#   its readings. Its databases no longer exist and no checksum was recorded, so every checksum is empty.
# The machine was not recorded. An empty figure was not recorded; detail names each figure's source and
#   gives figures of other definitions (sign-off's) that the columns do not hold. Times are UTC on 2026-12-28.
run,machine,cores,level,stage,status,database,database_sha256,netlist_sha256,spef_sha256,gds_sha256,cells,wire_length_um,wns_ps,tns_ps,hold_ps,overflow,drt_violations,runtime_s,detail
release-2.0,not recorded,,part,1_synth,done,,,,,,20608,,,,,,,,sign-off's count of the synthesized netlist (runs/signoff.csv)
release-2.0,not recorded,,part,2_1_floorplan,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,2_2_floorplan_macro,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,2_3_floorplan_tapcell,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,2_4_floorplan_pdn,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,3_1_place_gp_skip_io,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,3_2_place_iop,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,3_3_place_gp,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,3_4_place_resized,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,3_5_place_dp,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,4_1_cts,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,5_1_grt,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,5_2_route,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,5_3_fillcell,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,6_m6_cover,done,,,,,,,,,,,,,,
release-2.0,not recorded,,part,6_eco,done,,,,,,,,29.1,,,,,,under the M6 cover; the ECO swapped nothing (part-route-5)
release-2.0,not recorded,,part,6_final,done,,,,,,24040,,,,,,,,"cells by sign-off's count (part-route-5); sign-off setup +28.551 ps at SS and hold +0.609 ps at FF, wire 207810 um (runs/signoff.csv); the partition ran 09:30 to 10:25 (release 2.0)"
release-2.0,not recorded,,top,0_part_views_lef,done,,,,,,,,,,,,,,the views of all three corners 10:25 to 10:34 (release 2.0)
release-2.0,not recorded,,top,0_part_views_slow,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,0_part_views_typical,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,0_part_views_fast,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,1_synth,done,,,,,,26551,,,,,,,,sign-off's count of the synthesized netlist (runs/signoff.csv); synthesis at 10:34 (release 2.0)
release-2.0,not recorded,,top,2_1_floorplan,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,2_2_floorplan_macro,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,2_3_floorplan_tapcell,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,2_4_floorplan_pdn,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,3_1_place_gp_skip_io,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,3_2_place_iop,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,3_3_place_gp,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,3_4_place_resized,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,3_5_place_dp,done,,,,,,,,,,,,,,floorplan and placement to 10:39 (release 2.0)
release-2.0,not recorded,,top,4_1_cts,done,,,,,,,,,,,,,,clock tree 10:39 to 10:44 (release 2.0)
release-2.0,not recorded,,top,5_1_grt,done,,,,,,,,,,,,,,global route 10:44 to 11:16 (release 2.0)
release-2.0,not recorded,,top,5_2_route,done,,,,,,,,,,,,,,
release-2.0,not recorded,,top,5_3_fillcell,done,,,,,,,,,,,,,,detailed route and fill 11:16 to 12:06 (release 2.0)
release-2.0,not recorded,,top,6_eco_route_before,done,,,,,,,,-18.6,,-11.8,,,,"hold SS -7.9 FF -11.8 ps, 138 slew pins; the first extraction of 5_route (top-route-12)"
release-2.0,not recorded,,top,6_eco_route,done,,,,,,,,,,15,,0,,"hold SS +15.1 FF +15.0 ps at the round's reading, setup not recorded; 2225 cells new or resized; 0 violations after 41 router passes, detailed routing 2 h 02 min (top-route-12); the final stage ran 12:06 to 14:19, the rerouting round to 14:09 (release 2.0)"
release-2.0,not recorded,,top,6_eco,done,,,,,,,,22.5,,,,,,before setup -19.3 hold +12.6 ps at SS; 4 swaps for setup and 2 for slew (top-route-12)
release-2.0,not recorded,,top,6_final,done,,,,,,41485,,22.5,,3.246,,,,"hold round: before SS 12.587 TT 14.572 FF -0.122, after FF 3.246 ps, 2 swaps (top-route-13); cells by make checks; sign-off setup +26.8 ps at SS and hold +3.0 ps at FF, wire 1212620 um (runs/signoff.csv); hold stage, report and GDS 14:19 to 14:26 (release 2.0)"
