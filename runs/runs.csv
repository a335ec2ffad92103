run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,clk_core_insertion_ps,commit
placement_start,detailed placement,73.9,0.0,,,,17966,,efd7f68
tree_lvt_first,clock tree,50.6,0.0,-87.6,,,,393.2,efd7f68
tree_mux_at_port,clock tree,,,,,,,350.4,efd7f68
tree_lvt_clusters_40,clock tree,38.1,0.0,-67.7,,,,332.5,efd7f68
repair_modes_in_turn,repair,,,,,,,,efd7f68
repair_scenes_buffer_cap,repair,,,-93.1,,,,,efd7f68
repair_scenes,repair,64.8,0.0,14.9,,,18631,,efd7f68
route_regfiles_abutted,detailed route,,,,0,3,,,efd7f68
route_regfile_halo,detailed route,,,,0,1,,,efd7f68
route_manifest_halo,detailed route,93.1,0.0,6.1,0,0,,317.8,efd7f68
port_buffers,detailed route,,0.0,9.5,0,0,,342.0,efd7f68
trunks_planned_m5_m6,detailed route,67.0,0.0,10.2,0,0,,361.3,efd7f68
slvt_clock_tree,detailed route,129.5,0.0,10.9,0,0,18693,283.8,efd7f68
rebuilt_from_synthesis,detailed route,134.8,0.0,6.5,0,0,18797,306.3,efd7f68
sram_leaves_ungated,detailed route,135.7,0.0,13.4,0,0,18843,293.6,efd7f68
signoff_pass,signoff,142.5,0.0,12.3,0,0,10733,305.3,fa04aa7
reuse_fix_rebuilt,signoff,85.6,0.0,11.6,0,0,10639,307.3,7906e36
leaf_order_1,detailed route,57.8,0.0,11.5,0,0,10351,308.4,642a990
leaf_order_2,detailed route,86.8,0.0,8.6,0,0,10345,307.1,642a990
eco_timing_margin_all,timing ECO,22.9,0.0,15.2,,0,,,642a990
eco_timing_flit_last_hold,timing ECO,36.8,0.0,7.3,,0,,,642a990
eco_timing_clean,timing ECO,77.6,0.0,13.1,,,,,642a990
eco_id_revision,functional ECO,77.6,0.0,13.1,,0,,,642a990
eco_signoff_id_revision,signoff,85.6,0.0,11.6,,0,,,642a990
regfile_m5_straps,detailed route,83.8,0.0,10.1,0,0,,278.3,642a990
m7_under_m9,detailed route,98.7,0.0,9.8,0,0,,295.3,642a990
m7_pairs_under_m9,detailed route,80.2,0.0,7.3,0,0,,284.3,642a990
regfile_m7_straps,detailed route,81.2,0.0,10.0,0,0,18779,291.5,642a990
closure_rebuilt,signoff,74.3,0.0,4.1,0,0,10381,291.3,8d0952d
hold_margin_22,detailed route,62.2,0.0,8.1,0,0,10527,291.1,6c8809a
routed_hold_keep,timing ECO,61.9,0.0,15.7,,0,10491,,b77844f
routed_hold_12,timing ECO,61.9,0.0,12.5,,0,10381,,b77844f
eco_timing_clean_2,timing ECO,61.9,0.0,12.5,,0,10381,,b77844f
eco_timing_flit_last_hold_2,timing ECO,40.4,0.0,5.1,,0,,,b77844f
routed_hold_12,signoff,74.3,0.0,9.6,0,0,10381,291.3,b77844f
eco_signoff_release,signoff (ECO copy),74.3,0.0,9.6,,0,,,69e7db1
release_at_909,signoff (slack at 0.909 ns),-16.7,-110.7,,,,,,f59c7bf
g1100_base,detailed placement,54.4,0.0,,,,,,85b4767
g1100_base,clock tree,47.7,0.0,-45.1,,,,,85b4767
g1100_base,repair,53.4,0.0,15.0,,,,,85b4767
g1100_base,global route,45.4,0.0,15.3,0,,,,85b4767
g1100_base,timing ECO,51.0,0.0,14.0,,0,10321,302.5,85b4767
g1100_calibrated,global route,53.0,0.0,15.2,0,,,,d164061
g1100_calibrated,timing ECO,26.4,0.0,14.8,,0,10293,295.8,d164061
release_1_1_g1000,signoff (release),74.3,0.0,9.6,,0,10381,291.3,b1e8bd2
release_1_1_g1100,signoff (release),61.9,0.0,13.5,,0,10320,302.5,b1e8bd2
spares_base_g1000,timing ECO,86.6,0.0,14.9,,0,10534,293.8,d82bb8d
spares_base_g1000,signoff,94.5,0.0,10.4,,0,10534,293.8,d82bb8d
spares_base_g1100,timing ECO,58.7,0.0,12.6,,0,10537,288.1,d82bb8d
spares_base_g1100,signoff,69.9,0.0,10.5,,0,10537,288.1,d82bb8d
eco_metal_g1000,metal ECO,86.6,0.0,14.9,,0,10534,293.8,d82bb8d
eco_metal_g1000,signoff,94.5,0.0,10.4,,0,10534,293.8,d82bb8d
eco_metal_g1100,metal ECO,58.7,0.0,12.6,,0,10537,288.1,d82bb8d
eco_metal_g1100,signoff,69.9,0.0,10.1,,0,10537,288.1,d82bb8d
release_1_2_g1000,signoff (release),94.5,0.0,10.4,,0,10534,293.8,d82bb8d
release_1_2_g1100,signoff (release),69.9,0.0,10.5,,0,10537,288.1,d82bb8d
lr_first_pass,detailed placement,89.9,0.0,,,,,,374b2ae
lr_first_pass,global route,98.2,0.0,15.8,0,,,,374b2ae
lr_first_pass,timing ECO,118.6,0.0,12.6,,0,13675,327.0,374b2ae
lr_first_pass,signoff,120.6,0.0,7.3,,0,13675,327.0,374b2ae
release_1_3_lr,signoff (release),65.2,0.0,6.6,,0,13561,318.0,a4b97a1
release_1_3_g1000,signoff (release),94.5,0.0,10.4,,0,10534,293.8,a4b97a1
release_1_3_g1100,signoff (release),69.9,0.0,10.5,,0,10537,288.1,c89c878
release_1_3_f1c0992_lr,signoff (release),65.2,0.0,6.6,,0,13561,318.0,f1c0992
release_1_3_f1c0992_g1000,signoff (release),94.5,0.0,10.4,,0,10534,293.8,f1c0992
release_1_3_f1c0992_g1100,signoff (release),69.9,0.0,10.5,,0,10537,288.1,f1c0992
admission_r3_g1000,functional ECO,31.5,0.0,14.9,,0,,,ba608ed
admission_r3_g1100,functional ECO,35.6,0.0,12.5,,0,,,ba608ed
admission_r3_lr,functional ECO,13.7,0.0,20.1,,0,,,ba608ed
release_1_4_7109e4c_g1000_r3,signoff (release),39.5,0.0,10.4,,0,10554,,7109e4c
release_1_4_7109e4c_lr_r3,signoff (release),17.8,0.0,5.9,,0,13582,,7109e4c
release_1_4_7109e4c_g1100_r3,signoff (release),47.2,0.0,10.1,,0,10556,,7109e4c
release_1_4_63166b2_lr_r3,signoff (release),17.8,0.0,5.9,,0,13582,,63166b2
release_1_4_ed19df9_g1000_r3,signoff (release),39.5,0.0,10.4,,0,10554,,ed19df9
release_1_4_ed19df9_g1100_r3,signoff (release),47.2,0.0,10.1,,0,10556,,ed19df9
release_1_5_g1000,signoff,127.8,0.0,15.6,,0,10575,296.6,72a69d7
release_1_5_g1100,signoff,108.4,0.0,13.5,,0,10602,287.4,72a69d7
release_1_5_lr,signoff,74.0,0.0,12.1,,0,13622,327.2,72a69d7
