run,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
r01_synthesis,cdf5bd3,synthesis,,,,,,326578
r02_placement,5142eb0,placement,3.23,0.00,0.01,,,
r03_placed_checks,619ebce,placement,1.49,0.00,,,,
r04_channel_overflow,5142eb0 + work tree,clock tree,2.515,0.000,0.150,,,446529
r04_channel_overflow,5142eb0 + work tree,global route (failed),,,,51,,
r05_sram_antennas,619ebce + work tree,clock tree,0.101,0.000,0.150,,,
r05_sram_antennas,619ebce + work tree,global route,-0.50,-0.50,,0,,463317
r05_sram_antennas,619ebce + work tree,detailed route,-0.19,,,0,0,
r06_def_blockages,619ebce + work tree,detailed route,-0.69,,,0,0,
r07_sram_clock_window,619ebce + work tree,clock tree,0.218,0.000,0.150,,,
r07_sram_clock_window,619ebce + work tree,global route,-0.32,-0.64,,0,,
r07_sram_clock_window,619ebce + work tree,detailed route,-0.09,-0.09,,0,0,
r07_sram_clock_window,619ebce + work tree,sign-off timing,0.288,,0.057,,,
r08_sram_clock_branches,619ebce + work tree,sign-off timing,0.928,,0.127,,,
r09_route_rev_a,58ff831 + work tree,clock tree,0.019,0.000,0.150,,,450419
r09_route_rev_a,58ff831 + work tree,global route,-0.42,-1.06,0.132,0,,463953
r09_route_rev_a,58ff831 + work tree,detailed route,-0.24,-0.31,0.115,0,0,464286
r09_route_rev_a,58ff831 + work tree,sign-off timing,-0.799,-5.439,0.111,,,
r10_regfile_merge_route,ee61a9c + work tree,clock tree,0.406,0.000,0.150,,,
r10_regfile_merge_route,ee61a9c + work tree,global route (failed),,,,8,,
r11_signoff_rev_a,2c94b76,sign-off (whole),-0.799,-5.439,0.111,0,0,447777
r12_routed_timing_eco,6d93d9d + work tree,sign-off timing (routed),-0.799,-5.439,0.111,,,464285
r12_routed_timing_eco,6d93d9d + work tree,timing ECO,0.762,0.000,0.129,,0,464330
r12_routed_timing_eco,6d93d9d + work tree,sign-off timing,0.922,0.000,0.111,,,464330
r13_signoff_after_eco,5d57d9d,sign-off (whole),0.922,0.000,0.111,0,0,447822
r14_port_clocks,fb6ea79 + work tree,clock tree,1.105,0.000,0.150,,,
r14_port_clocks,fb6ea79 + work tree,global route,0.41,0.00,,0,,
r14_port_clocks,fb6ea79 + work tree,timing ECO,0.846,0.000,0.118,,0,
r14_port_clocks,fb6ea79 + work tree,sign-off (layout groups),0.882,0.000,0.107,0,0,439177
r16_signoff_rev_a,c3167f8,sign-off (whole),0.882,0.000,0.107,0,0,439177
r17_rev_b_layout,c3167f8,placement,,,,,,
r17_rev_b_layout,c3167f8,timing ECO,1.192,0.000,0.112,,0,
r19_rev_b_overflow,a91286a + work tree,global route (failed),,,,9737,,
r20_signoff_both,ec1a5d4 rev A,sign-off (whole),0.722,0.000,0.107,0,0,433277
r20_signoff_both,ec1a5d4 rev B,sign-off (whole),1.068,0.000,-0.004,0,0,462402
r21_signoff_eco,22b4ef1 rev A,sign-off (whole),0.762,0.000,0.113,0,0,432116
r21_signoff_eco,22b4ef1 rev B,sign-off (whole),0.878,0.000,0.093,0,0,462596
r22_read_derate,8ed9ca9 rev A (taken back),sign-off (whole),0.795,0.000,0.101,0,0,429290
r22_read_derate,8ed9ca9 rev B (taken back),sign-off (whole; fail),1.000,0.000,0.087,0,0,
r23_read_derate_closed,4ec2917 rev A,sign-off (whole),1.094,0.000,0.131,0,0,436948
r23_read_derate_closed,4ec2917 rev B,sign-off (whole),1.265,0.000,0.124,0,0,468050
r24_whole_period_port_clocks,8064abf rev A,sign-off (whole),0.833,0.000,0.109,0,0,438662
r24_whole_period_port_clocks,8064abf rev B,sign-off (whole),0.899,0.000,0.134,0,0,470367
r25_spare_cells,f3f814b + work tree rev B at density 0.60,routed ECO (failed),0.198,,0.117,17484,251,
r25_spare_cells,4fbdfdb rev A,sign-off (whole),1.108,0.000,0.115,0,0,438479
r25_spare_cells,4fbdfdb rev B,sign-off (whole),0.977,0.000,0.079,0,0,471072
r26_metal_trial,4fbdfdb rev A trial,sign-off (whole),1.108,0.000,0.115,0,0,438479
r27_revb_buffer_tree,53ad349 + work tree rev B tree without inverters (not taken),partial sign-off,0.464,0.000,0.081,,,
r27_revb_buffer_tree,a546a9d rev B with SETUP_SLACK_MARGIN 0.9 (not taken),partial sign-off,0.867,0.000,0.043,,,
r27_revb_buffer_tree,a546a9d rev B,sign-off (whole),0.625,0.000,0.085,0,0,473194
r28_metal_revision_1,82efe67 rev A metal revision 1,sign-off (whole),1.110,0.000,0.115,0,0,438479
r28_metal_revision_1,82efe67 rev B metal revision 1,sign-off (whole),0.625,0.000,0.085,0,0,473194
r29_compact_trials,2aa4b97 trial 1 (rev B netlist in the slot),global route (stopped),2.753,0.000,,35670,,458179
r29_compact_trials,2aa4b97 trial 2 (latch version in the slot),global route,0.858,0.000,,6756,,367660
r30_compact_signoff,7fb9f98 derivative with the tree builder's own clusters,sign-off (whole),0.455,0.000,0.104,0,0,378530
r30_compact_signoff,2aa4b97 with clusters of 10 (not taken),sign-off (whole),0.444,0.000,0.132,0,1,
r30_compact_signoff,2aa4b97 derivative with clusters of 24,sign-off (whole),0.557,0.000,0.135,0,0,377432
r32_memory_derivative,41873c1 trial 1 (sequencer band 175.72 um),global route,,,,4347,,
r32_memory_derivative,41873c1 trial 2 (sequencer band 215.28 um),global route,,,,1876,,
r32_memory_derivative,41873c1 trial 3 (lane gates fixed before placement),global route,,,,2795,,
r32_memory_derivative,41873c1 routed with free leaf diameter (not taken),sign-off (whole),,,0.075,0,0,
r32_memory_derivative,4bd4af0 routed with leaf clusters of 100 um,sign-off (whole),0.704,0.000,0.051,0,0,392115
r33_view_modes,2d89a0d rev A (layout of r25; views written again),sign-off (whole),1.108,0.000,0.115,0,0,438479
r33_view_modes,2d89a0d rev B (layout of r27; views written again),sign-off (whole),0.625,0.000,0.085,0,0,473194
r33_view_modes,2d89a0d rev A metal revision 1 (layout of r28),sign-off (whole),1.110,0.000,0.115,0,0,438479
r33_view_modes,2d89a0d rev B metal revision 1 (layout of r28),sign-off (whole),0.625,0.000,0.085,0,0,473194
r33_view_modes,2d89a0d compact derivative (layout of r30),sign-off (whole),0.557,0.000,0.135,0,0,377432
r33_view_modes,2d89a0d memory derivative (layout of r32),sign-off (whole),0.704,0.000,0.051,0,0,392115
