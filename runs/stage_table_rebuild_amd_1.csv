# Stage table written by scripts/stage_table.py (table --run rebuild-amd-1 --complete); do not edit
# One row per level and stage, in flow order. Checksums are sha256 of the files as the stage left them.
# spef_sha256 hashes the SPEF without its *DATE line, gds_sha256 the GDS without the date fields of its
#   BGNLIB and BGNSTR records, since both carry the time of writing. The database and netlist are hashed whole.
# cells: instances in the stage's database that are neither taps, fill, decap nor hard blocks (macros,
#   partitions), counted on the database with openroad, since the flow's stage metrics are off
#   (SKIP_REPORT_METRICS) and no step logs a count at its end. Empty when run with --no-cells.
# wire_length_um: placement and tree stages, the placer's estimate from the step's metrics; 5_1_grt, the
#   global router's total from its metrics; routed databases, the length of every net's wire in the
#   database (openroad's dbWire length, about 0.1% over the detailed router's own total, which detail
#   gives where a step routes); 6_eco_route, whose database is not kept, the router's total. Empty before
#   detailed placement.
# wns_ps, tns_ps, hold_ps: slack in ps as the stage's last timing reading gives it (the final row of its
#   last repair_timing, the placement report, or the ECO rounds' own lines); tns_ps is the endpoint TNS.
#   Empty where the stage does not time (floorplan steps without a violation, routing, fill, the final
#   report, whose metrics are off); detail says which.
# overflow: the global router's total overflow at the end of 5_1_grt. Only global routing gives it.
# drt_violations: the detailed router's violations after its last pass (5_2_route, 6_eco_route).
# runtime_s: the Elapsed line that the flow writes at the end of each step's log, summed over the row's
#   flow steps. The project's own scripts (ECO rounds, extraction under the M6 cover) log no time.
# database: the stage's database, or its SPEF where it writes no database. A row without one keeps no file
#   (6_eco_route_before and 6_eco_route read the log of a round whose database the next round overwrites).
# status: done, running (its log has no end yet) or not run.
run,machine,cores,level,stage,status,database,database_sha256,netlist_sha256,spef_sha256,gds_sha256,cells,wire_length_um,wns_ps,tns_ps,hold_ps,overflow,drt_violations,runtime_s,detail
rebuild-amd-1,AMD EPYC,15,part,1_synth,done,part/1_synth.odb,0c6a5f344fdd19ee5a2ab3b5c57967735216c6219457328bfc8fe8490ed38b2e,cad04950e04087f9f228964b57dd5d3a19c7f67e49857413ae8628e21cf4f22a,,,20608,,,,,,,33.5,
rebuild-amd-1,AMD EPYC,15,part,2_1_floorplan,done,part/results/asap7/abarb_part/base/2_1_floorplan.odb,8c42cf9881e11d61b48e32750e636cc4c29a66405bad230496e514cd0fd83f82,,,,20739,,,,,,,10.21,no setup violation at its repair
rebuild-amd-1,AMD EPYC,15,part,2_2_floorplan_macro,done,part/results/asap7/abarb_part/base/2_2_floorplan_macro.odb,6bda90eba59d3a5c2d132659988b9bf5361031b37f5325f9f53f3050eeeea076,,,,20739,,,,,,,7.47,
rebuild-amd-1,AMD EPYC,15,part,2_3_floorplan_tapcell,done,part/results/asap7/abarb_part/base/2_3_floorplan_tapcell.odb,0e8d5d868b8f7aafbb07903abebbe2e7d0db00db208171633a292944cf294685,,,,20739,,,,,,,7.99,
rebuild-amd-1,AMD EPYC,15,part,2_4_floorplan_pdn,done,part/results/asap7/abarb_part/base/2_4_floorplan_pdn.odb,25a78916751000fd3593717cf087dc608dc82a07a50715cd2ce1be9b10aea239,,,,20739,,,,,,,10.13,
rebuild-amd-1,AMD EPYC,15,part,3_1_place_gp_skip_io,done,part/results/asap7/abarb_part/base/3_1_place_gp_skip_io.odb,25a78916751000fd3593717cf087dc608dc82a07a50715cd2ce1be9b10aea239,,,,20739,,,,,,,8.3,
rebuild-amd-1,AMD EPYC,15,part,3_2_place_iop,done,part/results/asap7/abarb_part/base/3_2_place_iop.odb,25a78916751000fd3593717cf087dc608dc82a07a50715cd2ce1be9b10aea239,,,,20739,,,,,,,8.17,
rebuild-amd-1,AMD EPYC,15,part,3_3_place_gp,done,part/results/asap7/abarb_part/base/3_3_place_gp.odb,b7a785453414725354017459a455051edc1c991f3d7f12d3208ce5a297475689,,,,21321,,,,,,,78.92,
rebuild-amd-1,AMD EPYC,15,part,3_4_place_resized,done,part/results/asap7/abarb_part/base/3_4_place_resized.odb,1b67ef9387c49baf4868b8a0ac992682865ae83b3e928cc04ddf7338482108df,,,,21335,,,,,,,14.46,
rebuild-amd-1,AMD EPYC,15,part,3_5_place_dp,done,part/results/asap7/abarb_part/base/3_5_place_dp.odb,343c823102ddcd169232d86b0d288dc06a0780b45fb6a42ce2a14ba01af18c15,,,,21335,174013,95.42,0,-2.86,,,24.96,
rebuild-amd-1,AMD EPYC,15,part,4_1_cts,done,part/results/asap7/abarb_part/base/4_1_cts.odb,d8d4b8a9593e48b96924fa3adb0c972f0a28518e0abcffff731d564773797f97,,,,23742,183570,21.957,0,10.004,,,137.41,1525 hold buffers
rebuild-amd-1,AMD EPYC,15,part,5_1_grt,done,part/results/asap7/abarb_part/base/5_1_grt.odb,c44fb7516fd2dcc90a8f06baa22bc97cae03e399262703aab9c9d41a6f490142,,,,24040,252327,19.948,0,10.007,0,,219.31,289 hold buffers
rebuild-amd-1,AMD EPYC,15,part,5_2_route,done,part/results/asap7/abarb_part/base/5_2_route.odb,583534f2ac01a645d426bcd318c4038e0a9021179236e7ac730766afaa21248b,,,,24040,207984.227,,,,,0,2257.88,21 router passes; detailed routing 00:34:57; router's wire length 207809 um
rebuild-amd-1,AMD EPYC,15,part,5_3_fillcell,done,part/results/asap7/abarb_part/base/5_3_fillcell.odb,f8ef59bff0cfced6f7b018e4243399cbb24f1377c50853a563988ec8b142d73b,,,,24040,207984.227,,,,,,8.3,
rebuild-amd-1,AMD EPYC,15,part,6_m6_cover,done,part/results/asap7/abarb_part/base/6_final_m6_cover.spef,,,d3a7f2e04c495c888af482c8474fd4d659953308ce5bab4d3c490318ae910a75,,,,,,,,,,
rebuild-amd-1,AMD EPYC,15,part,6_eco,done,part/results/asap7/abarb_part/base/6_1_fill.odb,ea186f908d6d7d899ce665e372181bff780d441fa0b941329fbbe416f285a394,,,,24040,207984.227,29.1,,,,,,"before setup 29.1 hold 15.7 ps, 0 swaps"
rebuild-amd-1,AMD EPYC,15,part,6_final,done,part/6_final.odb,ea186f908d6d7d899ce665e372181bff780d441fa0b941329fbbe416f285a394,29f1f7d8507beaa4ae0c45d0001af689ca94a6acc2b1b3cb1015e80a6649f424,306407f8b3753d83719d6acd80058ab5db4fa378dfde3b90749a6380686ff82c,7805e3c34a326ff1e4579e6b5b6ab7c35da28756fcd8794ba94092505647204a,24040,207984.227,,,,,,81.7,
rebuild-amd-1,AMD EPYC,15,top,0_part_views_lef,done,part_views/abarb_part.lef,804b975e1cc2f778f72501400f3e2f0d0785e69515e48d0f64ad8ea553748e0e,,,,,,,,,,,,
rebuild-amd-1,AMD EPYC,15,top,0_part_views_slow,done,part_views/abarb_part_slow.lib,370d0d33abdf620a2a7d1a23d7ab72a5fd88aa72de52363193f82ad453a2a546,,,,,,,,,,,,
rebuild-amd-1,AMD EPYC,15,top,0_part_views_typical,done,part_views/abarb_part_typical.lib,8b2bffa0eba8c5925a82fbcc6d54e68e96c8ced9ac44dd1966441455fe1de5f9,,,,,,,,,,,,
rebuild-amd-1,AMD EPYC,15,top,0_part_views_fast,done,part_views/abarb_part_fast.lib,04acd817125cc158a9cfa61f8846c983b294eb112b08a4e9b378c7050b650d80,,,,,,,,,,,,
rebuild-amd-1,AMD EPYC,15,top,1_synth,done,top/results/1_synth.odb,9c17e8bbb4aaadf3680b3a07453800759988225b719db76c9701ff3f6759c90d,33d5b02ab9a42597e1bcca314794d6f9b3c9f735adb3a434daa8e564cf89fb70,,,26551,,,,,,,30.87,
rebuild-amd-1,AMD EPYC,15,top,2_1_floorplan,done,top/results/2_1_floorplan.odb,50303194352fbccd78daa8fa980a0e92fb14ca8a38fa6d50a7e21d3183868666,,,,26630,,,,,,,13.19,no setup violation at its repair
rebuild-amd-1,AMD EPYC,15,top,2_2_floorplan_macro,done,top/results/2_2_floorplan_macro.odb,49fc5349adc0e502fbb1b484997a2b1d5b51f1a26e715bd9191112a85915c6a1,,,,26630,,,,,,,8.52,
rebuild-amd-1,AMD EPYC,15,top,2_3_floorplan_tapcell,done,top/results/2_3_floorplan_tapcell.odb,3654a944811a8023b635c6a7f5c5b622f9b1bfcc2a68b3f3c6857f0c9ee8d435,,,,26630,,,,,,,7.7,
rebuild-amd-1,AMD EPYC,15,top,2_4_floorplan_pdn,done,top/results/2_4_floorplan_pdn.odb,3795fd3a1a72325f1ba2032b84881ff4a7fbb04d43f41c8d89744f20b747316b,,,,26630,,,,,,,40.15,
rebuild-amd-1,AMD EPYC,15,top,3_1_place_gp_skip_io,done,top/results/3_1_place_gp_skip_io.odb,3795fd3a1a72325f1ba2032b84881ff4a7fbb04d43f41c8d89744f20b747316b,,,,26630,,,,,,,8.7,
rebuild-amd-1,AMD EPYC,15,top,3_2_place_iop,done,top/results/3_2_place_iop.odb,011d46ea6a1aa9bd5f5a7d8147921e743143db8eeed7b805bdda3fa60eaa9a3a,,,,26630,,,,,,,8.76,
rebuild-amd-1,AMD EPYC,15,top,3_3_place_gp,done,top/results/3_3_place_gp.odb,63fb8b3b93d7b47a7674323af0b178b79fba1e58445f8930c685494dec6471cb,,,,28738,,,,,,,51.43,
rebuild-amd-1,AMD EPYC,15,top,3_4_place_resized,done,top/results/3_4_place_resized.odb,68f38a5ee657c86a9ce6ebe9c84beb1dd36c2a066c4df55b5f1307cfcb2cf936,,,,35382,,,,,,,30.29,
rebuild-amd-1,AMD EPYC,15,top,3_5_place_dp,done,top/results/3_5_place_dp.odb,2a2d8a6ab3d6f738c96ac66f1e00c85bcf67246fd5d5182d16949a31b86ec290,,,,35382,1038610,260.7,0,8.5,,,42.6,
rebuild-amd-1,AMD EPYC,15,top,4_1_cts,done,top/results/4_1_cts.odb,4e960946565c3b709ac015f96a532603b06c9bba26469807a7db5969a096cb56,,,,39201,1076210,,,10.003,,,292.88,no setup violation at its repair; 66 hold buffers
rebuild-amd-1,AMD EPYC,15,top,5_1_grt,done,top/results/5_1_grt.odb,6e4da90d20dad3295b807486f910293d02863ae47d0e0013607c22f23828757b,,,,39992,1296658,13.862,0,8.999,0,,1231.83,2 hold buffers; 1 slew and 0 capacitance violations after its repair
rebuild-amd-1,AMD EPYC,15,top,5_2_route,done,top/results/5_2_route.odb,313637aa98a800893743f50442a78053fa873b627663ac669c3aa44e001e2230,,,,39992,1197846.313,,,,,0,3127.09,26 router passes; detailed routing 00:47:29; router's wire length 1197195 um
rebuild-amd-1,AMD EPYC,15,top,5_3_fillcell,done,top/results/5_3_fillcell.odb,29d0629e12a3db0a7021909b989a86eac9c2b27ce5f477b2641ff7974b77aa7e,,,,39992,1197846.313,,,,,,16.66,
rebuild-amd-1,AMD EPYC,15,top,6_eco_route_before,done,,,,,,,,-18.6,,-11.8,,,,"hold SS -7.9 FF -11.8 ps, 138 slew and 0 capacitance pins; the first extraction of 5_route, whose database the rounds overwrite"
rebuild-amd-1,AMD EPYC,15,top,6_eco_route,done,,,,,,,1212621,-18.6,,15,,0,,"hold SS 15.1 FF 15.0 ps, 0 slew and 0 capacitance pins (estimate); 2225 cells new or resized; 41 router passes; detailed routing 01:42:15; its database (6_1_fill.odb) is overwritten by the next round, so no checksum"
rebuild-amd-1,AMD EPYC,15,top,6_eco,done,top/results/6_eco.odb,691aef16b0db32e0d865218b8e3f34029fad9dd0f3a7f1c584d78d638eee77c9,,5869e3f524848644c879e4435ec6d0d839dfb6162e9e5dfc54ffcf2711724a28,,41485,1213300.28,22.5,,,,,,"before setup -19.3 hold 12.6 ps, 6 swaps"
rebuild-amd-1,AMD EPYC,15,top,6_final,done,top/results/6_final.odb,f4c12ae594ce5b39ce91e6a5e8ebcf3ec2da06e8a59bbaab6afb94722fa2c9fc,db9e68b17bc22e136391c049c8d045c784c38519c50186d55d4524c34c7d3831,606599a2a58a2471d95250f3c4fadcb2b03113d6bacb9b973c559d51e1216854,543661f40eea0cc28fc887881b34cf044fe8d870f9739bdc014409fa39d28e44,41485,1213300.28,22.5,,3.246,,,342.68,"hold round: hold slow 12.587 typical 14.572 fast 3.246 ps, 2 swaps; the final report does not time"
