name,figure,value
csitx,bench_latency_cycles,23
csitx,bench_line_cycles,361
csitx,bench_misalign_lost_words_unmatched,0
csitx,bench_rate_link0_long1_latency,23
csitx,bench_rate_link0_long1_lost,0
csitx,bench_rate_link0_long2_latency,23
csitx,bench_rate_link0_long2_lost,0
csitx,bench_rate_link2_cut_latency,26
csitx,bench_rate_link2_cut_lost,0
csitx,bench_rate_links01_cut_latency,26
csitx,bench_rate_links01_cut_lost,0
csitx,bench_rate_pair1_long0_latency,26
csitx,bench_rate_pair1_long0_lost,0
csitx,bench_rate_pair1_long10_latency,27
csitx,bench_rate_pair1_long10_lost,0
csitx,bench_rate_pair1_long12_latency,34
csitx,bench_rate_pair1_long12_lost,0
csitx,bench_rate_pair1_long16_latency,26
csitx,bench_rate_pair1_long16_lost,0
csitx,bench_rate_pair1_long20_latency,26
csitx,bench_rate_pair1_long20_lost,0
csitx,bench_rate_pair1_long23_short1_latency,32
csitx,bench_rate_pair1_long23_short1_lost,0
csitx,bench_rate_pair1_long24_latency,27
csitx,bench_rate_pair1_long24_lost,0
csitx,bench_rate_pair1_long24_short1_latency,31
csitx,bench_rate_pair1_long24_short1_lost,0
csitx,bench_rate_pair1_long25_short1_latency,30
csitx,bench_rate_pair1_long25_short1_lost,0
csitx,bench_rate_pair1_long26_short1_latency,29
csitx,bench_rate_pair1_long26_short1_lost,0
csitx,bench_rate_pair1_long2_latency,24
csitx,bench_rate_pair1_long2_lost,0
csitx,bench_rate_pair1_long31_short1_latency,31
csitx,bench_rate_pair1_long31_short1_lost,0
csitx,bench_rate_pair1_long32_latency,28
csitx,bench_rate_pair1_long32_lost,0
csitx,bench_rate_pair1_long32_short1_latency,32
csitx,bench_rate_pair1_long32_short1_lost,0
csitx,bench_rate_pair1_long33_latency,27
csitx,bench_rate_pair1_long33_lost,0
csitx,bench_rate_pair1_long33_short1_latency,29
csitx,bench_rate_pair1_long33_short1_lost,0
csitx,bench_rate_pair1_long34_short1_latency,31
csitx,bench_rate_pair1_long34_short1_lost,0
csitx,bench_rate_pair1_long40_latency,28
csitx,bench_rate_pair1_long40_lost,0
csitx,bench_rate_pair1_long40_short1_latency,31
csitx,bench_rate_pair1_long40_short1_lost,0
csitx,bench_rate_pair1_long41_short1_latency,32
csitx,bench_rate_pair1_long41_short1_lost,0
csitx,bench_rate_pair1_long42_short1_latency,31
csitx,bench_rate_pair1_long42_short1_lost,0
csitx,bench_rate_pair1_long46_latency,29
csitx,bench_rate_pair1_long46_lost,0
csitx,bench_rate_pair1_long48_short1_latency,31
csitx,bench_rate_pair1_long48_short1_lost,0
csitx,bench_rate_pair1_long49_latency,30
csitx,bench_rate_pair1_long49_lost,0
csitx,bench_rate_pair1_long49_short1_latency,31
csitx,bench_rate_pair1_long49_short1_lost,0
csitx,bench_rate_pair1_long4_latency,40
csitx,bench_rate_pair1_long4_lost,13
csitx,bench_rate_pair1_long50_short1_latency,31
csitx,bench_rate_pair1_long50_short1_lost,0
csitx,bench_rate_pair1_long56_short1_latency,32
csitx,bench_rate_pair1_long56_short1_lost,0
csitx,bench_rate_pair1_long57_short2_latency,35
csitx,bench_rate_pair1_long57_short2_lost,0
csitx,bench_rate_pair1_long58_short2_latency,34
csitx,bench_rate_pair1_long58_short2_lost,0
csitx,bench_rate_pair1_long5_latency,34
csitx,bench_rate_pair1_long5_lost,0
csitx,bench_rate_pair1_long64_short1_latency,36
csitx,bench_rate_pair1_long64_short1_lost,0
csitx,bench_rate_pair1_long64_short2_latency,34
csitx,bench_rate_pair1_long64_short2_lost,0
csitx,bench_rate_pair1_long65_latency,30
csitx,bench_rate_pair1_long65_lost,0
csitx,bench_rate_pair1_long6_latency,40
csitx,bench_rate_pair1_long6_lost,11
csitx,bench_rate_pair1_long89_latency,33
csitx,bench_rate_pair1_long89_lost,0
csitx,bench_rate_pair1_long8_latency,26
csitx,bench_rate_pair1_long8_lost,0
csitx,bench_rate_pair1_raw10_130_to_raw8_latency,36
csitx,bench_rate_pair1_raw10_130_to_raw8_lost,0
csitx,bench_rate_pair1_raw10_90_to_raw8_latency,32
csitx,bench_rate_pair1_raw10_90_to_raw8_lost,0
csitx,bench_rate_pair1_raw12_138_to_raw10_latency,40
csitx,bench_rate_pair1_raw12_138_to_raw10_lost,0
csitx,bench_rate_pair1_raw12_60_to_raw10_latency,29
csitx,bench_rate_pair1_raw12_60_to_raw10_lost,0
csitx,bench_rate_pair1_raw14_105_to_raw8_latency,32
csitx,bench_rate_pair1_raw14_105_to_raw8_lost,0
csitx,bench_rate_pair1_short_latency,51
csitx,bench_rate_pair1_short_lost,90
csitx,cell_area_um2,1.22074e+06
csitx,core_area_um2,5.91685e+06
csitx,die_area_um2,6.01863e+06
csitx,excepted_endpoints,4016
csitx,exceptions,9
csitx,hold_slack_ns,0.128675
csitx,max_delays_ns,5
csitx,period_ns,13.333
csitx,power_mw,188.062
csitx,setup_slack_ns,-0.091478
csitx,synth_cells,91517
csitx,timed_endpoints,89963
csitx,wire_length_um,6.8751e+06
