speed-1: release 1.2's function laid out at 833 ps, the placed and routed trial
================================================================================

The first layout at the speed grade's clock took the RTL of commit 5e44801,
which is release 1.2's RTL with ``CONFIG`` in a gated bank of its own and a
first form of the stream-error fix, and the constraints at 833 ps. The flow
and its settings were release 1.1's. It ran from synthesis to the timing ECO
with eight threads, in about 15 minutes, and ``make timing-classes`` read
every mode at SS on the tree stage and on the routed layout. Release 1.2's
layout was read the same way with its own constraints at 909 ps
(``make timing-classes-release-1.2``).

Synthesis estimated a miss of 78 ps (54,071 cells). Placement repair closed
the estimate, and the routed layout met 833 ps with +18.4 ps of setup at SS
and +10.6 ps of hold at FF, by the flow's own timer. ``signoff run --only
slack,electrical,clocks`` on this layout passed all three checks (84, 25 and
29 items) with +24.0 ps of setup and +11.6 ps of hold::

    PASS  electrical   25 of 25 items passed, 865 s
    PASS  slack        84 of 84 items passed, 866 s
    PASS  clocks       29 of 29 items passed, 2785 s
    figures: period_ns=0.833 setup_slack_ns=0.023988 hold_slack_ns=0.011575

==========================  ============  ============  ============
figure                      release 1.2   trial, tree   trial, routed
==========================  ============  ============  ============
clock period                909 ps        833 ps        833 ps
cells                       --            63,954        65,460
SLVT share                  8.7%          10.8%         10.8%
utilization                 51.5%         51.4%         51.7%
worst setup, func, SS       +25.4 ps      +1.6 ps       +18.6 ps
worst hold, FF (flow)       --            +10.0 ps      +10.6 ps
clock pin slew, worst       --            57.0 ps       57.8 ps
==========================  ============  ============  ============

Worst paths by class
--------------------

The classes that the plan named came out in this order, worst first, at the
tree stage in ``func`` (slack in ps at SS):

- The pixel input, +1.6 (routed +19.8, release 1.2 +27.4). Every one of the
  20 worst endpoints at the tree stage is a skid slot of ``pixel_input``. The
  path from ``pix_tdata`` runs through four hold buffers (about 150 ps, since
  the input's minimum delay is 0) and the green subtraction, a full-adder
  chain, ahead of the slot register. The subtraction is logic depth that the
  port path need not carry.
- The link macros' clock-gate enables, +5.0 and +11.0 (routed +39.1 and
  +42.9, release 1.2 +52.4 and +56.8), the chain step of review point F1.
  The window gates follow at +33.8 to +47.3.
- The engine root gate's enable, +40.2 (routed +83.3, release 1.2 +151.1).
  The gate sits at the root, so its check loses the tree's insertion delay.
- The search queue's read index to the chain walker's open position and to
  the marks, +18.4 routed, the worst class once routed. The path is 24 cells
  deep from ``read_index[0]``, which fans out to 21 loads.
- The token ports, +39.5 in and +76.2 out when routed.

``off`` and ``bist`` read the same paths. ``shift`` is bound by 10 ns and
has over 5.6 ns of slack everywhere.

Decisions
---------

The trial showed that release 1.2's RTL can close at 833 ps, with little
margin. The RTL was changed at the cause of the tight classes, within the
cycle rule, before the release layout: the macro gates take registered
supersets of their enables, and the root gate's enable comes from a
register. The tables below are the output of
``scripts/timing_classes_table.py`` on the two runs for ``func``, ``off``
and ``bist``.

Not checked in this trial: the views, power, IR and everything downstream.

::

    mode func, slack in ps at SS
    
    class                               release 1.2   trial, tree  trial, routed
    macro gate u_window0.u_macro_gate          97.0          47.3          72.6
    macro gate u_window1.u_macro_gate          71.0          46.0          75.1
    macro gate u_window2.u_macro_gate          69.9          40.4          71.8
    macro gate u_window3.u_macro_gate          88.8          33.8          64.6
    macro gate u_link0.u_macro_gate            56.8          11.0          42.9
    macro gate u_link1.u_macro_gate            52.4           5.0          39.1
    macro gate u_rowbuf0.u_macro_gate         166.7         113.5         181.5
    macro gate u_rowbuf1.u_macro_gate         194.9          96.5         129.1
    macro gate u_cost.u_macro_gate            110.9          60.1         101.8
    macro gate u_head0.u_read_gate            146.9          87.9         119.8
    macro gate u_head0.u_write_gate           134.7         100.4         119.1
    macro gate u_head1.u_read_gate            145.9         109.0         146.5
    macro gate u_head1.u_write_gate           144.9         118.6         132.9
    macro gate u_hist0.u_read_gate            328.6         168.0         167.1
    macro gate u_hist0.u_write_gate           280.5         133.5         156.5
    macro gate u_hist1.u_read_gate            312.0         170.6         182.3
    macro gate u_hist1.u_write_gate           232.2          99.5         132.4
    macro gate u_hist2.u_read_gate            174.7         131.3         163.6
    macro gate u_hist2.u_write_gate           224.8         106.8         166.4
    root gate u_engine_gate                   151.1          40.2          83.3
    port pixel_in                              27.4           1.6          19.8
    port pixel_out                            100.4          52.4          76.1
    port token_in                              51.7          46.3          39.5
    port token_out                             70.5          46.6          76.2
    worst setup                                25.4           1.6          18.6
    
    10 worst endpoints, release 1.2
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
    
    10 worst endpoints, trial, tree
           1.6  u_core/u_front_end.u_pixel_input.slot_data[1][22]$_DFFE_PP_/D
           1.6  u_core/u_front_end.u_pixel_input.slot_data[1][52]$_DFFE_PP_/D
           2.9  u_core/u_front_end.u_pixel_input.slot_data[0][22]$_DFFE_PP_/D
           3.4  u_core/u_front_end.u_pixel_input.slot_data[1][118]$_DFFE_PP_/D
           4.6  u_core/u_front_end.u_pixel_input.slot_data[0][38]$_DFFE_PP_/D
           5.0  u_core/u_link1.u_macro_gate.u_cell/ENA
           5.9  u_core/u_front_end.u_pixel_input.slot_data[0][52]$_DFFE_PP_/D
           6.6  u_core/u_front_end.u_pixel_input.slot_data[0][118]$_DFFE_PP_/D
           6.6  u_core/u_front_end.u_pixel_input.slot_data[1][70]$_DFFE_PP_/D
           7.3  u_core/u_front_end.u_pixel_input.slot_data[1][23]$_DFFE_PP_/D
    
    10 worst endpoints, trial, routed
          18.6  u_core/u_search.u_chain_walker.open_pos[12]$_DFFE_PP_/D
          19.3  u_core/u_search.u_chain_walker.open_pos[11]$_DFFE_PP_/D
          19.8  u_core/u_front_end.u_pixel_input.slot_data[1][70]$_DFFE_PP_/D
          20.7  u_core/u_search.u_chain_walker.open_lane[0]$_DFFE_PP_/D
          21.5  u_core/u_search.u_chain_walker.open_pos[8]$_DFFE_PP_/D
          21.8  u_core/u_search.u_chain_walker.open_pos[10]$_DFFE_PP_/D
          22.1  u_core/u_front_end.u_pixel_input.slot_data[1][21]$_DFFE_PP_/D
          22.4  u_core/u_search.u_chain_walker.open_lane[1]$_DFFE_PP_/D
          22.4  u_core/u_search.u_chain_walker.open_pos[9]$_DFFE_PP_/D
          22.8  u_core/u_search.u_chain_walker.open_pos[3]$_DFFE_PP_/D
    
    mode off, slack in ps at SS
    
    class                               release 1.2   trial, tree  trial, routed
    macro gate u_window0.u_macro_gate          97.0          47.3          72.6
    macro gate u_window1.u_macro_gate          71.0          46.0          75.1
    macro gate u_window2.u_macro_gate          69.9          40.4          71.8
    macro gate u_window3.u_macro_gate          88.8          33.8          64.6
    macro gate u_link0.u_macro_gate            56.8          11.0          42.9
    macro gate u_link1.u_macro_gate            52.4           5.0          39.1
    macro gate u_rowbuf0.u_macro_gate         166.7         113.5         181.5
    macro gate u_rowbuf1.u_macro_gate         194.9          96.5         129.1
    macro gate u_cost.u_macro_gate            110.9          60.1         101.8
    macro gate u_head0.u_read_gate            146.9          87.9         119.8
    macro gate u_head0.u_write_gate           134.7         100.4         119.1
    macro gate u_head1.u_read_gate            145.9         109.0         146.5
    macro gate u_head1.u_write_gate           144.9         118.6         132.9
    macro gate u_hist0.u_read_gate            328.6         168.0         167.1
    macro gate u_hist0.u_write_gate           280.5         133.5         156.5
    macro gate u_hist1.u_read_gate            312.0         170.6         182.3
    macro gate u_hist1.u_write_gate           232.2          99.5         132.4
    macro gate u_hist2.u_read_gate            174.7         131.3         163.6
    macro gate u_hist2.u_write_gate           224.8         106.8         166.4
    root gate u_engine_gate                   152.1          40.2          83.3
    port pixel_in                             274.5         192.0         229.2
    port pixel_out                             none          none          none
    port token_in                             318.1         234.6         227.6
    port token_out                             none          none          none
    worst setup                                25.4           5.0          23.4
    
    10 worst endpoints, release 1.2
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
    
    10 worst endpoints, trial, tree
           5.0  u_core/u_link1.u_macro_gate.u_cell/ENA
          11.0  u_core/u_link0.u_macro_gate.u_cell/ENA
          17.8  u_core/u_search.marks[3]$_DFF_P_/D
          20.0  u_core/u_search.marks[2]$_DFF_P_/D
          20.4  u_core/u_search.marks[1]$_DFF_P_/D
          21.4  u_core/u_cost.u_macro/wd_in[213]
          21.5  u_core/u_search.marks[5]$_DFF_P_/D
          21.7  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[1].difference_s7[7]$_DFF_P_/D
          22.3  u_core/u_cost.u_macro/wd_in[71]
          22.4  u_core/u_front_end.u_cross_color_search.g_coefficient[0].g_candidate[0].difference_s7[7]$_DFF_P_/D
    
    10 worst endpoints, trial, routed
          23.4  u_core/u_search.marks[3]$_DFF_P_/D
          25.9  u_core/u_search.marks[5]$_DFF_P_/D
          26.9  u_core/u_search.marks[7]$_DFF_P_/D
          27.4  u_core/u_search.marks[1]$_DFF_P_/D
          28.0  u_core/u_search.marks[6]$_DFF_P_/D
          28.5  u_core/u_search.marks[2]$_DFF_P_/D
          30.2  u_core/u_back_end.u_code_builder.accumulator[18]$_DFFE_PP_/D
          32.2  u_core/u_search.marks[0]$_DFF_P_/D
          32.3  u_core/u_search.u_chain_walker.held_data[20]$_DFFE_PP_/D
          33.9  u_core/u_front_end.u_predictor_bank.average_left_above_left_s3[30]$_DFF_P_/D
    
    mode bist, slack in ps at SS
    
    class                               release 1.2   trial, tree  trial, routed
    macro gate u_window0.u_macro_gate          97.0          47.3          72.6
    macro gate u_window1.u_macro_gate          71.0          46.0          75.1
    macro gate u_window2.u_macro_gate          69.9          40.4          71.8
    macro gate u_window3.u_macro_gate          88.8          33.8          64.6
    macro gate u_link0.u_macro_gate            56.8          11.0          42.9
    macro gate u_link1.u_macro_gate            52.4           5.0          39.1
    macro gate u_rowbuf0.u_macro_gate         166.7         113.5         181.5
    macro gate u_rowbuf1.u_macro_gate         194.9          96.5         129.1
    macro gate u_cost.u_macro_gate            110.9          60.1         101.8
    macro gate u_head0.u_read_gate            146.9          87.9         119.8
    macro gate u_head0.u_write_gate           134.7         100.4         119.1
    macro gate u_head1.u_read_gate            145.9         109.0         146.5
    macro gate u_head1.u_write_gate           144.9         118.6         132.9
    macro gate u_hist0.u_read_gate            328.6         168.0         167.1
    macro gate u_hist0.u_write_gate           280.5         133.5         156.5
    macro gate u_hist1.u_read_gate            312.0         170.6         182.3
    macro gate u_hist1.u_write_gate           232.2          99.5         132.4
    macro gate u_hist2.u_read_gate            174.7         131.3         163.6
    macro gate u_hist2.u_write_gate           224.8         106.8         166.4
    root gate u_engine_gate                   151.1          40.2          83.3
    port pixel_in                              27.4           1.6          19.8
    port pixel_out                            100.4          52.4          76.1
    port token_in                              51.7          46.3          39.5
    port token_out                             70.5          46.6          76.2
    worst setup                                25.4           1.6          18.6
    
    10 worst endpoints, release 1.2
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
    
    10 worst endpoints, trial, tree
           1.6  u_core/u_front_end.u_pixel_input.slot_data[1][22]$_DFFE_PP_/D
           1.6  u_core/u_front_end.u_pixel_input.slot_data[1][52]$_DFFE_PP_/D
           2.9  u_core/u_front_end.u_pixel_input.slot_data[0][22]$_DFFE_PP_/D
           3.4  u_core/u_front_end.u_pixel_input.slot_data[1][118]$_DFFE_PP_/D
           4.6  u_core/u_front_end.u_pixel_input.slot_data[0][38]$_DFFE_PP_/D
           5.0  u_core/u_link1.u_macro_gate.u_cell/ENA
           5.9  u_core/u_front_end.u_pixel_input.slot_data[0][52]$_DFFE_PP_/D
           6.6  u_core/u_front_end.u_pixel_input.slot_data[0][118]$_DFFE_PP_/D
           6.6  u_core/u_front_end.u_pixel_input.slot_data[1][70]$_DFFE_PP_/D
           7.3  u_core/u_front_end.u_pixel_input.slot_data[1][23]$_DFFE_PP_/D
    
    10 worst endpoints, trial, routed
          18.6  u_core/u_search.u_chain_walker.open_pos[12]$_DFFE_PP_/D
          19.3  u_core/u_search.u_chain_walker.open_pos[11]$_DFFE_PP_/D
          19.8  u_core/u_front_end.u_pixel_input.slot_data[1][70]$_DFFE_PP_/D
          20.7  u_core/u_search.u_chain_walker.open_lane[0]$_DFFE_PP_/D
          21.5  u_core/u_search.u_chain_walker.open_pos[8]$_DFFE_PP_/D
          21.8  u_core/u_search.u_chain_walker.open_pos[10]$_DFFE_PP_/D
          22.1  u_core/u_front_end.u_pixel_input.slot_data[1][21]$_DFFE_PP_/D
          22.4  u_core/u_search.u_chain_walker.open_lane[1]$_DFFE_PP_/D
          22.4  u_core/u_search.u_chain_walker.open_pos[9]$_DFFE_PP_/D
          22.8  u_core/u_search.u_chain_walker.open_pos[3]$_DFFE_PP_/D
    
