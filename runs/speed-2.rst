speed-2: release 2.0 laid out at 833 ps, two layouts
=====================================================

Both layouts ran the whole flow from synthesis to the timing ECO with eight
threads, in about 12 minutes each, and ``make timing-classes`` read every
mode at SS on the routed database with its SPEF. Release 1.2's columns come
from its ECO database with its own constraints at 909 ps
(``make timing-classes-release-1.2``).

The first layout took the RTL of commit ``a908080``: the macro clock gates
driven from registered supersets of their enables with the exact enables on
the macros' pins (review point F1), the register files' two ports on one
gate, and the root gate's enable from a register (``engine_hold``) with the
request-toggle changes, drain and the reset window beside it. The macro-gate
enables went from +39.1 ps at worst in the trial (``speed-1``) to +172.8 ps,
and the root gate from +83.3 to +115.2 ps. The pixel inputs became the worst
class, +20.7 ps, followed by ``tok_tready``, +26.0 ps. Neither path is long in
wire: the pixel path carried the green subtraction, a full-adder chain, ahead
of the skid slots, and ``tok_tready`` drove the enables of both the port
register and the skid register, 130 flops through a tree of buffers.

The second layout took commit ``88a55ed``, which moves the subtraction
behind the slots, onto the one pixel that leaves them, and lets the skid
register sample whenever it is empty, so that ``tok_tready`` enables only
the port register. Both keep every cycle (the lockstep check passed all 120
runs on it). The pixel inputs rose to +121.5 ps and ``tok_tready`` to
+34.2 ps. The worst endpoints are now spread over the front end's pipelines
and the chain step's link addresses, the worst at +17.3 ps in
``u_predictor_bank.choose_left_s4``. This is the release layout.

==============================  ============  ============  ============
figure (flow, SS and FF)        release 1.2   first         release 2.0
==============================  ============  ============  ============
clock period                    909 ps        833 ps        833 ps
cells after synthesis           53,741        53,772        53,989
cells placed and routed         64,523        65,796        65,185
cell area                       9,823 um²     10,009 um²    9,898 um²
SLVT share                      8.7%          12.4%         11.7%
utilization                     51.5%         51.9%         51.6%
worst setup, SS                 +23.8 ps      +21.9 ps      +17.3 ps
worst hold, FF                  +11.1 ps      +11.9 ps      +10.2 ps
clock pin slew, worst corner    --            53.9 ps       53.3 ps
global route overflow           0             0             0
router violations               0             0             0
==============================  ============  ============  ============

Release 1.2's flow figures are those of ``eco1-1``. The global router left
8 tracks over on 8 gcell edges in the release layout, none short of real
tracks.

The tables below are ``scripts/timing_classes_table.py`` on the three
databases, for every mode at SS, with the 20 worst endpoints of each. In
``shift`` every bound is the 10 ns scan period, and release 1.2's bounds of
one engine period there read 909 ps, so the columns differ in kind. Release
1.2's register files have a gate for each port. Sign-off's own figures on the
release layout are in ``signoff-13``.

::

    mode func, slack in ps at SS
    
    class                               release 1.2    2.0, first   release 2.0
    macro gates worst                          52.4         161.8         161.7
    macro gates mean                          159.7         235.0         244.8
    macro gate u_window0.u_macro_gate          97.0         181.1         248.9
    macro gate u_window1.u_macro_gate          71.0         186.3         250.0
    macro gate u_window2.u_macro_gate          69.9         181.4         249.1
    macro gate u_window3.u_macro_gate          88.8         185.8         249.3
    macro gate u_link0.u_macro_gate            56.8         173.2         224.6
    macro gate u_link1.u_macro_gate            52.4         172.8         224.3
    macro gate u_rowbuf0.u_macro_gate         166.7         367.2         406.0
    macro gate u_rowbuf1.u_macro_gate         194.9         306.2         325.9
    macro gate u_cost.u_macro_gate            110.9         373.0         224.7
    macro gate u_head0.u_read_gate            146.9             -             -
    macro gate u_head0.u_write_gate           134.7             -             -
    macro gate u_head1.u_read_gate            145.9             -             -
    macro gate u_head1.u_write_gate           144.9             -             -
    macro gate u_hist0.u_read_gate            328.6             -             -
    macro gate u_hist0.u_write_gate           280.5             -             -
    macro gate u_hist1.u_read_gate            312.0             -             -
    macro gate u_hist1.u_write_gate           232.2             -             -
    macro gate u_hist2.u_read_gate            174.7             -             -
    macro gate u_hist2.u_write_gate           224.8             -             -
    root gate u_engine_gate                   151.1         115.2         122.6
    port pixel_in                              27.4          20.7         121.5
    port pixel_out                            100.4          75.0         105.2
    port token_in                              51.7          26.0          34.2
    port token_out                             70.5          63.8          81.3
    worst setup                                25.4          20.7          17.3
    macro gate u_head0.u_macro_gate               -         204.9         170.0
    macro gate u_head1.u_macro_gate               -         161.8         168.3
    macro gate u_hist0.u_macro_gate               -         316.6         248.7
    macro gate u_hist1.u_macro_gate               -         291.9         161.7
    macro gate u_hist2.u_macro_gate               -         187.6         276.0
    
    20 worst endpoints, release 1.2
          25.4  u_core/u_search.marks[0]$_DFF_P_/D
          26.0  u_core/u_search.marks[5]$_DFF_P_/D
          26.5  u_core/u_search.marks[3]$_DFF_P_/D
          27.4  u_core/u_front_end.u_pixel_input.slot_data[1][86]$_DFFE_PP_/D
          30.2  u_core/u_search.marks[6]$_DFF_P_/D
          30.3  u_core/u_search.marks[7]$_DFF_P_/D
          30.5  u_core/u_search.marks[4]$_DFF_P_/D
          31.8  u_core/u_front_end.u_pixel_input.slot_data[1][87]$_DFFE_PP_/D
          31.9  u_core/u_search.marks[1]$_DFF_P_/D
          32.0  u_core/u_front_end.u_pixel_input.slot_data[0][5]$_DFFE_PP_/D
          32.1  u_core/u_front_end.u_pixel_input.slot_data[1][6]$_DFFE_PP_/D
          32.3  u_core/u_front_end.u_pixel_input.slot_data[1][103]$_DFFE_PP_/D
          32.8  u_core/u_front_end.u_pixel_input.slot_data[1][55]$_DFFE_PP_/D
          33.0  u_core/u_search.marks[2]$_DFF_P_/D
          33.0  u_core/u_front_end.u_pixel_input.slot_data[1][22]$_DFFE_PP_/D
          33.2  u_core/u_front_end.u_pixel_input.slot_data[0][38]$_DFFE_PP_/D
          33.5  u_core/u_front_end.u_pixel_input.slot_data[0][87]$_DFFE_PP_/D
          33.6  u_core/u_front_end.u_pixel_input.slot_data[0][100]$_DFFE_PP_/D
          33.7  u_core/u_front_end.u_pixel_input.slot_data[0][86]$_DFFE_PP_/D
          33.8  u_core/u_search.u_chain_walker.open_pos[6]$_DFFE_PP_/D
    
    20 worst endpoints, 2.0, first
          20.7  u_core/u_front_end.u_pixel_input.slot_data[1][103]$_DFFE_PP_/D
          20.9  u_core/u_front_end.u_pixel_input.slot_data[1][22]$_DFFE_PP_/D
          21.3  u_core/u_front_end.u_pixel_input.slot_data[0][20]$_DFFE_PP_/D
          21.5  u_core/u_front_end.u_pixel_input.slot_data[0][52]$_DFFE_PP_/D
          21.6  u_core/u_front_end.u_pixel_input.slot_data[1][100]$_DFFE_PP_/D
          21.6  u_core/u_front_end.u_pixel_input.slot_data[0][99]$_DFFE_PP_/D
          21.7  u_core/u_front_end.u_pixel_input.slot_data[1][52]$_DFFE_PP_/D
          21.8  u_core/u_front_end.u_pixel_input.slot_data[0][86]$_DFFE_PP_/D
          21.9  u_core/u_search.u_match_compare.front[12]$_DFFE_PP_/D
          22.6  u_core/u_front_end.u_pixel_input.slot_data[1][20]$_DFFE_PP_/D
          23.1  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[0].low_s6[10]$_DFF_P_/D
          23.4  u_core/u_front_end.u_pixel_input.slot_data[1][86]$_DFFE_PP_/D
          24.9  u_core/u_front_end.u_pixel_input.slot_data[0][84]$_DFFE_PP_/D
          25.6  u_core/u_front_end.u_pixel_input.slot_data[0][22]$_DFFE_PP_/D
          25.7  u_core/u_front_end.u_pixel_input.slot_data[1][84]$_DFFE_PP_/D
          25.9  u_core/u_front_end.u_pixel_input.slot_data[0][39]$_DFFE_PP_/D
          26.0  u_core/u_back_end.u_token_emitter.u_token_output.skid_data[0]$_DFFE_PP_/D
          26.3  u_core/u_front_end.u_pixel_input.slot_data[1][19]$_DFFE_PP_/D
          26.4  u_core/u_front_end.u_pixel_input.slot_data[1][117]$_DFFE_PP_/D
          26.9  u_core/u_link0.u_macro/addr_in[1]
    
    20 worst endpoints, release 2.0
          17.3  u_core/u_front_end.u_predictor_bank.choose_left_s4$_DFF_P_/D
          21.7  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[1].low_s6[10]$_DFF_P_/D
          22.6  u_core/u_link0.u_macro/addr_in[7]
          22.8  u_core/u_link0.u_macro/addr_in[4]
          23.6  u_core/u_head1.u_macro/waddr_in[0]
          25.4  u_core/u_link0.u_macro/addr_in[5]
          25.6  u_core/u_link1.u_macro/addr_in[1]
          26.2  u_core/u_link1.u_macro/addr_in[7]
          26.6  u_core/u_link0.u_macro/addr_in[3]
          27.2  u_core/u_link0.u_macro/addr_in[1]
          27.5  u_core/u_link1.u_macro/addr_in[3]
          28.1  u_core/u_search.marks[5]$_DFF_P_/D
          28.1  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[1].difference_s7[7]$_DFF_P_/D
          28.7  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[1].low_s6[10]$_DFF_P_/D
          28.7  u_core/u_search.u_chain_walker.held_data[13]$_DFFE_PP_/D
          28.7  u_core/u_link0.u_macro/ce_in
          28.8  u_core/u_search.u_match_compare.front[10]$_DFFE_PP_/D
          29.0  u_core/u_search.u_chain_walker.held_data[9]$_DFFE_PP_/D
          29.3  u_core/u_search.u_chain_walker.held_data[5]$_DFFE_PP_/D
          29.5  u_core/u_search.u_chain_walker.held_data[3]$_DFFE_PP_/D
    
    mode off, slack in ps at SS
    
    class                               release 1.2    2.0, first   release 2.0
    macro gates worst                          52.4         161.8         161.7
    macro gates mean                          159.7         235.0         244.8
    macro gate u_window0.u_macro_gate          97.0         181.1         248.9
    macro gate u_window1.u_macro_gate          71.0         186.3         250.0
    macro gate u_window2.u_macro_gate          69.9         181.4         249.1
    macro gate u_window3.u_macro_gate          88.8         185.8         249.3
    macro gate u_link0.u_macro_gate            56.8         173.2         224.6
    macro gate u_link1.u_macro_gate            52.4         172.8         224.3
    macro gate u_rowbuf0.u_macro_gate         166.7         367.2         406.0
    macro gate u_rowbuf1.u_macro_gate         194.9         306.2         325.9
    macro gate u_cost.u_macro_gate            110.9         373.0         224.7
    macro gate u_head0.u_read_gate            146.9             -             -
    macro gate u_head0.u_write_gate           134.7             -             -
    macro gate u_head1.u_read_gate            145.9             -             -
    macro gate u_head1.u_write_gate           144.9             -             -
    macro gate u_hist0.u_read_gate            328.6             -             -
    macro gate u_hist0.u_write_gate           280.5             -             -
    macro gate u_hist1.u_read_gate            312.0             -             -
    macro gate u_hist1.u_write_gate           232.2             -             -
    macro gate u_hist2.u_read_gate            174.7             -             -
    macro gate u_hist2.u_write_gate           224.8             -             -
    root gate u_engine_gate                   152.1         115.2         122.6
    port pixel_in                             274.5         197.4         215.2
    port pixel_out                             none          none          none
    port token_in                             318.1         220.8         270.1
    port token_out                             none          none          none
    worst setup                                25.4          23.1          17.3
    macro gate u_head0.u_macro_gate               -         204.9         170.0
    macro gate u_head1.u_macro_gate               -         161.8         168.3
    macro gate u_hist0.u_macro_gate               -         316.6         248.7
    macro gate u_hist1.u_macro_gate               -         291.9         161.7
    macro gate u_hist2.u_macro_gate               -         187.6         276.0
    
    20 worst endpoints, release 1.2
          25.4  u_core/u_search.marks[0]$_DFF_P_/D
          26.0  u_core/u_search.marks[5]$_DFF_P_/D
          26.5  u_core/u_search.marks[3]$_DFF_P_/D
          30.2  u_core/u_search.marks[6]$_DFF_P_/D
          30.3  u_core/u_search.marks[7]$_DFF_P_/D
          30.5  u_core/u_search.marks[4]$_DFF_P_/D
          31.9  u_core/u_search.marks[1]$_DFF_P_/D
          33.0  u_core/u_search.marks[2]$_DFF_P_/D
          37.0  u_core/u_front_end.u_predictor_bank.choose_left_s4$_DFF_P_/D
          39.8  u_core/u_search.u_match_compare.s3_main[2]$_DFFE_PP_/D
          43.5  u_core/u_link0.u_macro/addr_in[1]
          43.9  u_core/u_link0.u_macro/addr_in[4]
          45.5  u_core/u_search.u_match_compare.s3_main[0]$_DFFE_PP_/D
          45.9  u_core/u_search.u_match_compare.s3_main[1]$_DFFE_PP_/D
          46.1  u_core/u_link0.u_macro/addr_in[0]
          46.2  u_core/u_link0.u_macro/addr_in[5]
          46.6  u_core/u_link0.u_macro/addr_in[3]
          46.9  u_core/u_link1.u_macro/addr_in[4]
          48.4  u_core/u_back_end.u_code_builder.accumulator[21]$_DFFE_PP_/D
          49.1  u_core/u_link1.u_macro/addr_in[6]
    
    20 worst endpoints, 2.0, first
          23.1  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[0].low_s6[10]$_DFF_P_/D
          26.9  u_core/u_link0.u_macro/addr_in[1]
          29.6  u_core/u_search.marks[2]$_DFF_P_/D
          33.5  u_core/u_front_end.u_cross_color_search.g_coefficient[2].g_candidate[1].low_s6[10]$_DFF_P_/D
          33.5  u_core/u_front_end.u_tile_analysis.bits_s5[11][2][0]$_DFF_P_/D
          34.6  u_core/u_front_end.u_cross_color_search.g_coefficient[2].g_candidate[0].low_s6[10]$_DFF_P_/D
          34.9  u_core/u_link0.u_macro/addr_in[0]
          36.4  u_core/u_link1.u_macro/addr_in[1]
          37.3  u_core/u_link1.u_macro/addr_in[2]
          38.5  u_core/u_search.u_chain_walker.held_data[7]$_DFFE_PP_/D
          39.3  u_core/u_link0.u_macro/addr_in[6]
          40.0  u_core/u_link1.u_macro/addr_in[7]
          40.1  u_core/u_link0.u_macro/addr_in[5]
          40.3  u_core/u_search.marks[7]$_DFF_P_/D
          40.8  u_core/u_link1.u_macro/ce_in
          40.9  u_core/u_link0.u_macro/addr_in[3]
          41.0  u_core/u_link1.u_macro/addr_in[4]
          41.1  u_core/u_window2.u_macro/addr_in[7]
          41.2  u_core/u_search.marks[4]$_DFF_P_/D
          41.3  u_core/u_link1.u_macro/addr_in[6]
    
    20 worst endpoints, release 2.0
          17.3  u_core/u_front_end.u_predictor_bank.choose_left_s4$_DFF_P_/D
          21.7  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[1].low_s6[10]$_DFF_P_/D
          22.6  u_core/u_link0.u_macro/addr_in[7]
          22.8  u_core/u_link0.u_macro/addr_in[4]
          23.6  u_core/u_head1.u_macro/waddr_in[0]
          25.4  u_core/u_link0.u_macro/addr_in[5]
          25.6  u_core/u_link1.u_macro/addr_in[1]
          26.2  u_core/u_link1.u_macro/addr_in[7]
          26.6  u_core/u_link0.u_macro/addr_in[3]
          27.2  u_core/u_link0.u_macro/addr_in[1]
          27.5  u_core/u_link1.u_macro/addr_in[3]
          28.1  u_core/u_search.marks[5]$_DFF_P_/D
          28.1  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[1].difference_s7[7]$_DFF_P_/D
          28.7  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[1].low_s6[10]$_DFF_P_/D
          28.7  u_core/u_search.u_chain_walker.held_data[13]$_DFFE_PP_/D
          28.7  u_core/u_link0.u_macro/ce_in
          29.0  u_core/u_search.u_chain_walker.held_data[9]$_DFFE_PP_/D
          29.3  u_core/u_search.u_chain_walker.held_data[5]$_DFFE_PP_/D
          29.5  u_core/u_search.u_chain_walker.held_data[3]$_DFFE_PP_/D
          29.8  u_core/u_link1.u_macro/addr_in[6]
    
    mode shift, slack in ps at SS
    
    class                               release 1.2    2.0, first   release 2.0
    macro gates worst                        9143.4        9328.8        9328.7
    macro gates mean                         9250.7        9402.0        9411.8
    macro gate u_window0.u_macro_gate        9188.0        9348.1        9415.9
    macro gate u_window1.u_macro_gate        9162.0        9353.2        9417.0
    macro gate u_window2.u_macro_gate        9160.9        9348.4        9416.1
    macro gate u_window3.u_macro_gate        9179.8        9352.8        9416.3
    macro gate u_link0.u_macro_gate          9147.8        9340.2        9391.6
    macro gate u_link1.u_macro_gate          9143.4        9339.8        9391.3
    macro gate u_rowbuf0.u_macro_gate        9257.7        9534.2        9573.0
    macro gate u_rowbuf1.u_macro_gate        9285.9        9473.2        9492.9
    macro gate u_cost.u_macro_gate           9201.9        9540.0        9391.7
    macro gate u_head0.u_read_gate           9237.9             -             -
    macro gate u_head0.u_write_gate          9225.7             -             -
    macro gate u_head1.u_read_gate           9236.9             -             -
    macro gate u_head1.u_write_gate          9235.9             -             -
    macro gate u_hist0.u_read_gate           9419.6             -             -
    macro gate u_hist0.u_write_gate          9371.5             -             -
    macro gate u_hist1.u_read_gate           9403.0             -             -
    macro gate u_hist1.u_write_gate          9323.2             -             -
    macro gate u_hist2.u_read_gate           9265.7             -             -
    macro gate u_hist2.u_write_gate          9315.8             -             -
    root gate u_engine_gate                   459.0        9282.2        9289.6
    port pixel_in                            9483.4        9364.4        9623.5
    port pixel_out                            466.9        9272.4        9281.6
    port token_in                            9597.7        9610.0        9618.2
    port token_out                            526.5        9304.9        9297.9
    worst setup                               194.1        5605.0        5675.6
    macro gate u_head0.u_macro_gate               -        9371.9        9337.0
    macro gate u_head1.u_macro_gate               -        9328.8        9335.3
    macro gate u_hist0.u_macro_gate               -        9483.6        9415.7
    macro gate u_hist1.u_macro_gate               -        9458.9        9328.7
    macro gate u_hist2.u_macro_gate               -        9354.6        9443.0
    
    20 worst endpoints, release 1.2
         194.1  u_aon/u_power_control.state[0]$_DFFE_PP_/D
         195.4  u_core/u_front_end.u_transform.reserved[3]$_DFF_P_/D
         201.5  u_core/u_front_end.u_transform.reserved[2]$_DFF_P_/D
         205.1  u_aon/u_power_control.state[1]$_DFFE_PP_/D
         219.6  u_core/u_front_end.u_transform.count[3]$_DFF_P_/D
         219.8  u_core/u_front_end.u_transform.read_index[2]$_DFFE_PP_/D
         224.9  u_aon/u_power_control.state[2]$_DFFE_PP_/D
         226.6  u_aon/u_ring_east.q[247]$_DFF_P_/D
         226.9  u_core/u_search.in_pixel[13]$_DFFE_PP_/D
         227.0  u_core/u_front_end.u_transform.reserved[1]$_DFF_P_/D
         227.5  u_aon/u_power_control.wait_count[1]$_DFFE_PP_/D
         228.7  u_aon/u_ring_east.q[136]$_DFF_P_/D
         230.2  u_core/u_search.in_pixel[15]$_DFFE_PP_/D
         231.2  u_core/u_front_end.u_transform.read_index[3]$_DFFE_PP_/D
         232.3  u_core/u_search.in_pixel[16]$_DFFE_PP_/D
         232.9  u_aon/u_ring_east.q[124]$_DFF_P_/D
         233.5  u_core/u_search.in_pixel[19]$_DFFE_PP_/D
         235.9  u_aon/u_ring_east.q[153]$_DFF_P_/D
         236.0  u_core/u_front_end.u_transform.count[2]$_DFF_P_/D
         236.0  u_core/u_search.in_pixel[2]$_DFFE_PP_/D
    
    20 worst endpoints, 2.0, first
        5605.0  u_core/u_search.u_command_output.g_word[0].pixels[13]$_DFF_P_/SI
        5647.9  u_core/u_search.u_command_output.g_word[1].pixels[86]$_DFF_P_/SI
        5674.1  u_core/u_search.window_reads[26]$_DFF_P_/SI
        5681.8  u_core/u_back_end.u_code_builder.accumulator[11]$_DFFE_PP_/SI
        5691.7  scan_out[0]
        5692.8  scan_out[13]
        5693.5  u_core/u_search.cycle[0]$_DFF_P_/SI
        5694.7  u_core/u_front_end.u_tile_select.best_cost[3][1]$_DFFE_PP_/SI
        5696.1  u_core/u_back_end.u_token_emitter.u_token_output.main_data[7]$_DFFE_PP_/SI
        5697.1  u_core/u_search.searched_count[16]$_DFF_P_/SI
        5697.2  scan_out[11]
        5702.9  scan_out[12]
        5706.3  scan_out[15]
        5706.5  scan_out[4]
        5707.0  u_core/u_front_end.u_pixel_input.stripe_before_final[13]$_DFF_P_/SI
        5707.5  u_core/u_front_end.u_tile_select.g_entry[30].entry[10]$_DFF_P_/SI
        5707.8  scan_out[2]
        5708.1  scan_out[3]
        5708.5  u_core/u_front_end.u_tile_select.g_entry[7].entry[0]$_DFF_P_/SI
        5708.7  u_core/u_engine_control.cfg_height[1]$_DFF_P_/SI
    
    20 worst endpoints, release 2.0
        5675.6  u_core/u_search.window_reads[25]$_DFF_P_/SI
        5682.0  u_core/u_back_end.u_token_emitter.u_color_cache.data[27][23]$_DFFE_PP_/SI
        5685.5  scan_out[13]
        5695.8  u_core/u_search.u_command_output.g_word[1].pixels[64]$_DFF_P_/SI
        5697.7  scan_out[2]
        5699.7  scan_out[1]
        5703.1  u_core/u_back_end.u_code_builder.accumulator[8]$_DFFE_PP_/SI
        5706.9  scan_out[11]
        5710.0  u_core/u_front_end.u_tile_select.g_entry[25].entry[4]$_DFF_P_/SI
        5710.2  scan_out[6]
        5711.1  scan_out[10]
        5711.7  u_core/u_front_end.u_tile_select.g_entry[0].entry[1]$_DFF_P_/SI
        5711.8  u_core/u_engine_control.snap_searched[16]$_DFF_P_/SI
        5712.0  u_core/u_mbist.sram256_miss[8]$_DFF_P_/SI
        5713.2  scan_out[9]
        5714.1  scan_out[4]
        5715.1  u_core/u_back_end.u_token_emitter.u_token_output.main_data[20]$_DFFE_PP_/SI
        5716.4  u_core/u_search.cycle[2]$_DFF_P_/SI
        5721.7  u_core/u_front_end.u_tile_select.g_entry[30].entry[27]$_DFF_P_/SI
        5722.3  u_core/u_engine_control.cfg_height[15]$_DFF_P_/SI
    
    mode bist, slack in ps at SS
    
    class                               release 1.2    2.0, first   release 2.0
    macro gates worst                          52.4         161.8         161.7
    macro gates mean                          159.7         235.0         244.8
    macro gate u_window0.u_macro_gate          97.0         181.1         248.9
    macro gate u_window1.u_macro_gate          71.0         186.3         250.0
    macro gate u_window2.u_macro_gate          69.9         181.4         249.1
    macro gate u_window3.u_macro_gate          88.8         185.8         249.3
    macro gate u_link0.u_macro_gate            56.8         173.2         224.6
    macro gate u_link1.u_macro_gate            52.4         172.8         224.3
    macro gate u_rowbuf0.u_macro_gate         166.7         367.2         406.0
    macro gate u_rowbuf1.u_macro_gate         194.9         306.2         325.9
    macro gate u_cost.u_macro_gate            110.9         373.0         224.7
    macro gate u_head0.u_read_gate            146.9             -             -
    macro gate u_head0.u_write_gate           134.7             -             -
    macro gate u_head1.u_read_gate            145.9             -             -
    macro gate u_head1.u_write_gate           144.9             -             -
    macro gate u_hist0.u_read_gate            328.6             -             -
    macro gate u_hist0.u_write_gate           280.5             -             -
    macro gate u_hist1.u_read_gate            312.0             -             -
    macro gate u_hist1.u_write_gate           232.2             -             -
    macro gate u_hist2.u_read_gate            174.7             -             -
    macro gate u_hist2.u_write_gate           224.8             -             -
    root gate u_engine_gate                   151.1         115.2         122.6
    port pixel_in                              27.4          20.7         121.5
    port pixel_out                            100.4          75.0         105.2
    port token_in                              51.7          26.0          34.2
    port token_out                             70.5          63.8          81.3
    worst setup                                25.4          20.7          17.3
    macro gate u_head0.u_macro_gate               -         204.9         170.0
    macro gate u_head1.u_macro_gate               -         161.8         168.3
    macro gate u_hist0.u_macro_gate               -         316.6         248.7
    macro gate u_hist1.u_macro_gate               -         291.9         161.7
    macro gate u_hist2.u_macro_gate               -         187.6         276.0
    
    20 worst endpoints, release 1.2
          25.4  u_core/u_search.marks[0]$_DFF_P_/D
          26.0  u_core/u_search.marks[5]$_DFF_P_/D
          26.5  u_core/u_search.marks[3]$_DFF_P_/D
          27.4  u_core/u_front_end.u_pixel_input.slot_data[1][86]$_DFFE_PP_/D
          30.2  u_core/u_search.marks[6]$_DFF_P_/D
          30.3  u_core/u_search.marks[7]$_DFF_P_/D
          30.5  u_core/u_search.marks[4]$_DFF_P_/D
          31.8  u_core/u_front_end.u_pixel_input.slot_data[1][87]$_DFFE_PP_/D
          31.9  u_core/u_search.marks[1]$_DFF_P_/D
          32.0  u_core/u_front_end.u_pixel_input.slot_data[0][5]$_DFFE_PP_/D
          32.1  u_core/u_front_end.u_pixel_input.slot_data[1][6]$_DFFE_PP_/D
          32.3  u_core/u_front_end.u_pixel_input.slot_data[1][103]$_DFFE_PP_/D
          32.8  u_core/u_front_end.u_pixel_input.slot_data[1][55]$_DFFE_PP_/D
          33.0  u_core/u_search.marks[2]$_DFF_P_/D
          33.0  u_core/u_front_end.u_pixel_input.slot_data[1][22]$_DFFE_PP_/D
          33.2  u_core/u_front_end.u_pixel_input.slot_data[0][38]$_DFFE_PP_/D
          33.5  u_core/u_front_end.u_pixel_input.slot_data[0][87]$_DFFE_PP_/D
          33.6  u_core/u_front_end.u_pixel_input.slot_data[0][100]$_DFFE_PP_/D
          33.7  u_core/u_front_end.u_pixel_input.slot_data[0][86]$_DFFE_PP_/D
          33.8  u_core/u_search.u_chain_walker.open_pos[6]$_DFFE_PP_/D
    
    20 worst endpoints, 2.0, first
          20.7  u_core/u_front_end.u_pixel_input.slot_data[1][103]$_DFFE_PP_/D
          20.9  u_core/u_front_end.u_pixel_input.slot_data[1][22]$_DFFE_PP_/D
          21.3  u_core/u_front_end.u_pixel_input.slot_data[0][20]$_DFFE_PP_/D
          21.5  u_core/u_front_end.u_pixel_input.slot_data[0][52]$_DFFE_PP_/D
          21.6  u_core/u_front_end.u_pixel_input.slot_data[1][100]$_DFFE_PP_/D
          21.6  u_core/u_front_end.u_pixel_input.slot_data[0][99]$_DFFE_PP_/D
          21.7  u_core/u_front_end.u_pixel_input.slot_data[1][52]$_DFFE_PP_/D
          21.8  u_core/u_front_end.u_pixel_input.slot_data[0][86]$_DFFE_PP_/D
          21.9  u_core/u_search.u_match_compare.front[12]$_DFFE_PP_/D
          22.6  u_core/u_front_end.u_pixel_input.slot_data[1][20]$_DFFE_PP_/D
          23.1  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[0].low_s6[10]$_DFF_P_/D
          23.4  u_core/u_front_end.u_pixel_input.slot_data[1][86]$_DFFE_PP_/D
          24.9  u_core/u_front_end.u_pixel_input.slot_data[0][84]$_DFFE_PP_/D
          25.6  u_core/u_front_end.u_pixel_input.slot_data[0][22]$_DFFE_PP_/D
          25.7  u_core/u_front_end.u_pixel_input.slot_data[1][84]$_DFFE_PP_/D
          25.9  u_core/u_front_end.u_pixel_input.slot_data[0][39]$_DFFE_PP_/D
          26.0  u_core/u_back_end.u_token_emitter.u_token_output.skid_data[0]$_DFFE_PP_/D
          26.3  u_core/u_front_end.u_pixel_input.slot_data[1][19]$_DFFE_PP_/D
          26.4  u_core/u_front_end.u_pixel_input.slot_data[1][117]$_DFFE_PP_/D
          26.9  u_core/u_link0.u_macro/addr_in[1]
    
    20 worst endpoints, release 2.0
          17.3  u_core/u_front_end.u_predictor_bank.choose_left_s4$_DFF_P_/D
          21.7  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[1].low_s6[10]$_DFF_P_/D
          22.6  u_core/u_link0.u_macro/addr_in[7]
          22.8  u_core/u_link0.u_macro/addr_in[4]
          23.6  u_core/u_head1.u_macro/waddr_in[0]
          25.4  u_core/u_link0.u_macro/addr_in[5]
          25.6  u_core/u_link1.u_macro/addr_in[1]
          26.2  u_core/u_link1.u_macro/addr_in[7]
          26.6  u_core/u_link0.u_macro/addr_in[3]
          27.2  u_core/u_link0.u_macro/addr_in[1]
          27.5  u_core/u_link1.u_macro/addr_in[3]
          28.1  u_core/u_search.marks[5]$_DFF_P_/D
          28.1  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[1].difference_s7[7]$_DFF_P_/D
          28.7  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[1].low_s6[10]$_DFF_P_/D
          28.7  u_core/u_search.u_chain_walker.held_data[13]$_DFFE_PP_/D
          28.7  u_core/u_link0.u_macro/ce_in
          28.8  u_core/u_search.u_match_compare.front[10]$_DFFE_PP_/D
          29.0  u_core/u_search.u_chain_walker.held_data[9]$_DFFE_PP_/D
          29.3  u_core/u_search.u_chain_walker.held_data[5]$_DFFE_PP_/D
          29.5  u_core/u_search.u_chain_walker.held_data[3]$_DFFE_PP_/D
    
