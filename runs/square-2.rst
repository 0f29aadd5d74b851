square-2: the square part's timing classes, ring input hold repair and seam
===========================================================================

These figures come from the square layout of run ``square-1`` (flow of
commit 2ec6c33) and from release 2.0's layout, rebuilt in the same working
build at commit 264becf with the same DEF and netlist as ``signoff-14``. The
sign-off of the same square layout is in ``signoff-15``, which rebuilt it.

Timing classes
--------------

``make PART=1200 timing-classes`` and ``make PART=square timing-classes``
read every mode at SS on each routed layout with its own mode constraints,
and ``scripts/timing_classes_table.py`` put them side by side. In ``func``
the square part's worst setup is +17.6 ps against +17.3 ps. Its macro gates
are better on the whole (worst +194.9 ps, mean +257.7 ps), and the pixel and
token output ports are worse (+52.3 and +42.1 ps, against +105.2 and
+81.3 ps). Their paths were not traced; the pins now sit in short runs on M5
at the north and south edges. Every class has margin.
The worst endpoints move from the front end and the chain-link addresses to
the search marks and the color cache's partial sums, none under +17 ps.
``off`` and ``bist`` read the same paths, and ``shift`` is bound by 10 ns.

Hold repair at the ring inputs
------------------------------

The square part's constraints let a ring input change 30 ps before the
clock, so hold repair lengthens the path from every ring input to its
register. ``scripts/ring_input_cells.py`` counted the buffers and delay cells
on those paths in both final netlists:

=========================================  ============  ============
ring inputs (272)                          release 2.0   square part
=========================================  ============  ============
buffer and delay cells                     656           1,189
cells a port                               2.41          4.37
ports through 2, 3, 4, 5, 6 cells          162, 108,     0, 12, 159,
                                           2, 0, 0       89, 12
=========================================  ============  ============

Hold repair therefore added 533 cells at the ring inputs, about two a port,
all ``BUFx2`` and ``BUFx4`` in RVT. The script fails when a port can't be
traced to its register, and it was seen to fail on a pattern that matches no
port.

The seam of a row of four
-------------------------

``make PART=square seam-timing`` timed the row of four from the square
part's own timing models and hand-off constraints, whose least ring input
delay is -30 ps in every mode::

    seam_summary: skew -15 ps: worst setup slack 695.72 ps (seam 0-1 func slow), worst hold slack 114.47 ps (seam 0-1 func fast)
    seam_summary: skew +0 ps: worst setup slack 710.72 ps (seam 0-1 func slow), worst hold slack 99.47 ps (seam 0-1 func fast)
    seam_summary: skew +15 ps: worst setup slack 725.72 ps (seam 0-1 func slow), worst hold slack 84.47 ps (seam 0-1 func fast)
    seam_summary: tolerated skew: 99.4 ps later, 710.7 ps earlier, from the slacks at zero skew
    seam_summary: confirmed at skew +99.4 ps: worst setup slack 810.12 ps, worst hold slack 0.07 ps

=========================  =============  =============
seam, worst over 3 seams   release 2.0    square part
=========================  =============  =============
hold at FF, +15 ps skew    +52.6 ps       +84.5 ps
setup at SS, -15 ps skew   +810.3 ps      +695.7 ps
tolerated skew, later      67.5 ps        99.4 ps
=========================  =============  =============

The square part's seam hold rose by 31.9 ps, about the 30 ps that the ring
inputs now promise to take. Its setup fell by 114.6 ps, the delay that the
hold repair put on the ring input paths at SS.

The timing classes of every mode
--------------------------------

The tables below are the output of ``scripts/timing_classes_table.py
--column "release 2.0" build/1200/classes/release --column square
build/square/classes/release --modes func off shift bist --endpoints 20``.

::

    mode func, slack in ps at SS
    
    class                               release 2.0        square
    macro gates worst                         161.7         194.9
    macro gates mean                          244.8         257.7
    macro gate u_window0.u_macro_gate         248.9         204.4
    macro gate u_window1.u_macro_gate         250.0         329.2
    macro gate u_window2.u_macro_gate         249.1         204.2
    macro gate u_window3.u_macro_gate         249.3         329.5
    macro gate u_link0.u_macro_gate           224.6         255.1
    macro gate u_link1.u_macro_gate           224.3         265.8
    macro gate u_rowbuf0.u_macro_gate         406.0         225.4
    macro gate u_rowbuf1.u_macro_gate         325.9         226.4
    macro gate u_cost.u_macro_gate            224.7         318.1
    macro gate u_head0.u_macro_gate           170.0         194.9
    macro gate u_head1.u_macro_gate           168.3         214.1
    macro gate u_hist0.u_macro_gate           248.7         291.9
    macro gate u_hist1.u_macro_gate           161.7         351.7
    macro gate u_hist2.u_macro_gate           276.0         197.2
    root gate u_engine_gate                   122.6         130.9
    port pixel_in                             121.5          88.6
    port pixel_out                            105.2          52.3
    port token_in                              34.2          38.1
    port token_out                             81.3          42.1
    worst setup                                17.3          17.6
    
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
    
    20 worst endpoints, square
          17.6  u_core/u_search.marks[3]$_DFF_P_/D
          20.6  u_core/u_back_end.u_token_emitter.u_cache_index.partial_sum[27]$_DFFE_PP_/D
          20.9  u_core/u_search.marks[2]$_DFF_P_/D
          24.4  u_core/u_back_end.u_token_emitter.u_cache_index.partial_sum[29]$_DFFE_PP_/D
          24.6  u_core/u_search.marks[5]$_DFF_P_/D
          25.6  u_core/u_search.marks[7]$_DFF_P_/D
          26.1  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[0].low_s6[10]$_DFF_P_/D
          26.7  u_core/u_search.awake$_DFF_P_/D
          28.3  u_core/u_search.marks[4]$_DFF_P_/D
          28.4  u_core/u_search.marks[6]$_DFF_P_/D
          28.9  u_core/u_search.u_chain_walker.held_data[0]$_DFFE_PP_/D
          28.9  u_core/u_search.marks[1]$_DFF_P_/D
          29.1  u_core/u_search.marks[0]$_DFF_P_/D
          31.2  u_core/u_front_end.u_cross_color_search.g_coefficient[2].g_candidate[0].low_s6[10]$_DFF_P_/D
          32.9  u_core/u_search.u_chain_walker.open_pos[3]$_DFFE_PP_/D
          34.1  u_core/u_search.u_chain_walker.g_queue[0].u_queue.count[3]$_DFF_P_/D
          34.8  u_core/u_link1.u_macro/addr_in[0]
          35.0  u_core/u_search.u_match_compare.front[10]$_DFFE_PP_/D
          35.5  u_core/u_search.u_chain_walker.open_pos[9]$_DFFE_PP_/D
          35.6  u_core/u_search.u_chain_walker.open_pos[0]$_DFFE_PP_/D
    
    mode off, slack in ps at SS
    
    class                               release 2.0        square
    macro gates worst                         161.7         194.9
    macro gates mean                          244.8         257.7
    macro gate u_window0.u_macro_gate         248.9         204.4
    macro gate u_window1.u_macro_gate         250.0         329.2
    macro gate u_window2.u_macro_gate         249.1         204.2
    macro gate u_window3.u_macro_gate         249.3         329.5
    macro gate u_link0.u_macro_gate           224.6         255.1
    macro gate u_link1.u_macro_gate           224.3         265.8
    macro gate u_rowbuf0.u_macro_gate         406.0         225.4
    macro gate u_rowbuf1.u_macro_gate         325.9         226.4
    macro gate u_cost.u_macro_gate            224.7         318.1
    macro gate u_head0.u_macro_gate           170.0         194.9
    macro gate u_head1.u_macro_gate           168.3         214.1
    macro gate u_hist0.u_macro_gate           248.7         291.9
    macro gate u_hist1.u_macro_gate           161.7         351.7
    macro gate u_hist2.u_macro_gate           276.0         197.2
    root gate u_engine_gate                   122.6         130.9
    port pixel_in                             215.2         191.8
    port pixel_out                             none          none
    port token_in                             270.1         268.6
    port token_out                             none          none
    worst setup                                17.3          17.6
    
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
    
    20 worst endpoints, square
          17.6  u_core/u_search.marks[3]$_DFF_P_/D
          20.6  u_core/u_back_end.u_token_emitter.u_cache_index.partial_sum[27]$_DFFE_PP_/D
          20.9  u_core/u_search.marks[2]$_DFF_P_/D
          24.4  u_core/u_back_end.u_token_emitter.u_cache_index.partial_sum[29]$_DFFE_PP_/D
          24.6  u_core/u_search.marks[5]$_DFF_P_/D
          25.6  u_core/u_search.marks[7]$_DFF_P_/D
          26.1  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[0].low_s6[10]$_DFF_P_/D
          28.3  u_core/u_search.marks[4]$_DFF_P_/D
          28.4  u_core/u_search.marks[6]$_DFF_P_/D
          28.9  u_core/u_search.u_chain_walker.held_data[0]$_DFFE_PP_/D
          28.9  u_core/u_search.marks[1]$_DFF_P_/D
          29.1  u_core/u_search.marks[0]$_DFF_P_/D
          31.2  u_core/u_front_end.u_cross_color_search.g_coefficient[2].g_candidate[0].low_s6[10]$_DFF_P_/D
          34.8  u_core/u_link1.u_macro/addr_in[0]
          35.8  u_core/u_search.u_chain_walker.held_data[11]$_DFFE_PP_/D
          36.6  u_core/u_search.u_chain_walker.held_data[6]$_DFFE_PP_/D
          36.9  u_core/u_back_end.u_token_emitter.u_cache_index.partial_carry[30]$_DFFE_PP_/D
          37.7  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[1].low_s6[10]$_DFF_P_/D
          38.4  u_core/u_front_end.u_cross_color_search.g_coefficient[2].g_candidate[1].low_s6[10]$_DFF_P_/D
          38.5  u_core/u_search.u_chain_walker.held_data[10]$_DFFE_PP_/D
    
    mode shift, slack in ps at SS
    
    class                               release 2.0        square
    macro gates worst                        9328.7        9361.9
    macro gates mean                         9411.8        9424.7
    macro gate u_window0.u_macro_gate        9415.9        9371.4
    macro gate u_window1.u_macro_gate        9417.0        9496.2
    macro gate u_window2.u_macro_gate        9416.1        9371.2
    macro gate u_window3.u_macro_gate        9416.3        9496.5
    macro gate u_link0.u_macro_gate          9391.6        9422.1
    macro gate u_link1.u_macro_gate          9391.3        9432.8
    macro gate u_rowbuf0.u_macro_gate        9573.0        9392.4
    macro gate u_rowbuf1.u_macro_gate        9492.9        9393.4
    macro gate u_cost.u_macro_gate           9391.7        9485.1
    macro gate u_head0.u_macro_gate          9337.0        9361.9
    macro gate u_head1.u_macro_gate          9335.3        9381.1
    macro gate u_hist0.u_macro_gate          9415.7        9458.9
    macro gate u_hist1.u_macro_gate          9328.7        9518.7
    macro gate u_hist2.u_macro_gate          9443.0        9364.2
    root gate u_engine_gate                  9289.6        9297.9
    port pixel_in                            9623.5        9590.6
    port pixel_out                           9281.6        9232.4
    port token_in                            9618.2        9622.1
    port token_out                           9297.9        9303.6
    worst setup                              5675.6        5605.5
    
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
    
    20 worst endpoints, square
        5605.5  u_core/u_search.window_reads[14]$_DFF_P_/SI
        5630.1  u_core/u_search.u_command_output.g_word[1].pixels[68]$_DFF_P_/SI
        5636.6  u_core/u_search.searched_count[25]$_DFF_P_/SI
        5637.4  u_core/u_search.chain_reads[29]$_DFF_P_/SI
        5647.8  scan_out[11]
        5658.1  u_core/u_back_end.u_token_emitter.u_color_cache.data[3][5]$_DFFE_PP_/SI
        5660.4  u_core/u_engine_control.snap_match_cycles[2]$_DFF_P_/SI
        5663.0  u_core/u_engine_control.snap_searched[6]$_DFF_P_/SI
        5665.7  u_core/u_back_end.u_token_emitter.u_color_cache.data[15][14]$_DFFE_PP_/SI
        5669.1  u_core/u_back_end.u_code_builder.u_route1.count[6]$_DFF_P_/SI
        5673.0  scan_out[0]
        5683.8  scan_out[8]
        5686.4  scan_out[13]
        5689.8  scan_out[7]
        5691.1  u_core/u_mbist.sram256_miss[9]$_DFF_P_/SI
        5692.1  scan_out[10]
        5693.2  scan_out[12]
        5704.2  scan_out[9]
        5712.6  scan_out[4]
        5719.8  scan_out[1]
    
    mode bist, slack in ps at SS
    
    class                               release 2.0        square
    macro gates worst                         161.7         194.9
    macro gates mean                          244.8         257.7
    macro gate u_window0.u_macro_gate         248.9         204.4
    macro gate u_window1.u_macro_gate         250.0         329.2
    macro gate u_window2.u_macro_gate         249.1         204.2
    macro gate u_window3.u_macro_gate         249.3         329.5
    macro gate u_link0.u_macro_gate           224.6         255.1
    macro gate u_link1.u_macro_gate           224.3         265.8
    macro gate u_rowbuf0.u_macro_gate         406.0         225.4
    macro gate u_rowbuf1.u_macro_gate         325.9         226.4
    macro gate u_cost.u_macro_gate            224.7         318.1
    macro gate u_head0.u_macro_gate           170.0         194.9
    macro gate u_head1.u_macro_gate           168.3         214.1
    macro gate u_hist0.u_macro_gate           248.7         291.9
    macro gate u_hist1.u_macro_gate           161.7         351.7
    macro gate u_hist2.u_macro_gate           276.0         197.2
    root gate u_engine_gate                   122.6         130.9
    port pixel_in                             121.5          88.6
    port pixel_out                            105.2          52.3
    port token_in                              34.2          38.1
    port token_out                             81.3          42.1
    worst setup                                17.3          17.6
    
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
    
    20 worst endpoints, square
          17.6  u_core/u_search.marks[3]$_DFF_P_/D
          20.6  u_core/u_back_end.u_token_emitter.u_cache_index.partial_sum[27]$_DFFE_PP_/D
          20.9  u_core/u_search.marks[2]$_DFF_P_/D
          24.4  u_core/u_back_end.u_token_emitter.u_cache_index.partial_sum[29]$_DFFE_PP_/D
          24.6  u_core/u_search.marks[5]$_DFF_P_/D
          25.6  u_core/u_search.marks[7]$_DFF_P_/D
          26.1  u_core/u_front_end.u_cross_color_search.g_coefficient[1].g_candidate[0].low_s6[10]$_DFF_P_/D
          26.7  u_core/u_search.awake$_DFF_P_/D
          28.3  u_core/u_search.marks[4]$_DFF_P_/D
          28.4  u_core/u_search.marks[6]$_DFF_P_/D
          28.9  u_core/u_search.u_chain_walker.held_data[0]$_DFFE_PP_/D
          28.9  u_core/u_search.marks[1]$_DFF_P_/D
          29.1  u_core/u_search.marks[0]$_DFF_P_/D
          31.2  u_core/u_front_end.u_cross_color_search.g_coefficient[2].g_candidate[0].low_s6[10]$_DFF_P_/D
          32.9  u_core/u_search.u_chain_walker.open_pos[3]$_DFFE_PP_/D
          34.1  u_core/u_search.u_chain_walker.g_queue[0].u_queue.count[3]$_DFF_P_/D
          34.8  u_core/u_link1.u_macro/addr_in[0]
          35.0  u_core/u_search.u_match_compare.front[10]$_DFFE_PP_/D
          35.5  u_core/u_search.u_chain_walker.open_pos[9]$_DFFE_PP_/D
          35.6  u_core/u_search.u_chain_walker.open_pos[0]$_DFFE_PP_/D
    
