.. Written by make gate-table from commit e20bd80, with the +test=peak and +test=photo runs
.. of tb/match_engine_tb.sv (seed 1) on the RTL. Edit scripts/gate_table.py rather than this file.

Clock gates
===========

The block has 153 clock gates, each an instance of ``clock_gate``, which holds
the kit's integrated clock gate with ``scan_en`` as its test enable. The tables
below give, for every gate, the clock that it takes, the registers or macro
clock pin that it drives, its enable as written in the RTL, and the share of
its input clock's rising edges that it passed on the peak and photo workloads.

Sinks are counted in the synthesized netlist. A register counts once for each
bit, and only at the gate that drives its clock pin directly or through
buffers, so the registers behind an inner gate count at the inner gate alone.
An array of gates that differ only in their index takes one row, with the sinks
of each gate and the range of their shares.

The counts cover every rising edge of the domain's free-running clock
(``eng_clk`` in the switched domain, ``fab_clk`` in the always-on domain) from
the first edge after the domain's synchronized reset releases to the end of the
run. A gate behind another gate sees only the edges that the outer gate passes,
so its share of the free-running clock is the product of the shares along its
chain.

The root gate passed 99.5 % of the ``eng_clk`` edges on the peak workload and
99.9 % on the photo workload. With the engine powered, out of reset and without
an image, it passed 0 of 2,000 edges, and no gate passed an edge in those
cycles. The 14 macro clock pins received 5.36 edges per ``eng_clk`` cycle
between them on the peak workload and 5.32 on the photo workload.

Root gate
---------

The root gate stops ``eng_clk`` to every switched register and macro except the
reset and request synchronizers, the request receivers of ``engine_control``,
the reset window counter and the stream port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 17 20 21 6 6

   * - gate instance
     - clock in
     - sinks
     - enable
     - open on peak
     - open on photo
   * - ``u_core.u_engine_gate`` in ``core``
     - ``eng_clk``
     - 2,908 registers and 52 gates
     - ``engine_enable = engine_hold || window_open || wake_request``
     - 99.5 %
     - 99.9 %

Macro gates
-----------

Each macro clock pin has its own gate inside the macro wrapper, enabled by the
chip, read or write enable that the wrapper presents to the macro, BIST
accesses included. These gates have no reset term.

.. list-table::
   :header-rows: 1
   :widths: 30 17 20 21 6 6

   * - gate instance
     - clock in
     - sinks
     - enable
     - open on peak
     - open on photo
   * - ``u_core.u_cost.u_macro_gate`` in ``sram_64x256``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram7_64x256)
     - ``gate_enable = clk_on || bist_sel``
     - 3.3 %
     - 3.4 %
   * - ``u_core.u_head0.u_macro_gate`` in ``regfile_128x64``
     - ``u_core.u_engine_gate``
     - pin ``rclk`` of ``u_macro`` (fakeregfile_128x64) and pin ``wclk`` of ``u_macro`` (fakeregfile_128x64)
     - ``macro_enable = rclk_on || wclk_on || bist_sel``
     - 13.6 %
     - 15.2 %
   * - ``u_core.u_head1.u_macro_gate`` in ``regfile_128x64``
     - ``u_core.u_engine_gate``
     - pin ``rclk`` of ``u_macro`` (fakeregfile_128x64) and pin ``wclk`` of ``u_macro`` (fakeregfile_128x64)
     - ``macro_enable = rclk_on || wclk_on || bist_sel``
     - 13.3 %
     - 12.5 %
   * - ``u_core.u_hist0.u_macro_gate`` in ``regfile_128x64``
     - ``u_core.u_engine_gate``
     - pin ``rclk`` of ``u_macro`` (fakeregfile_128x64) and pin ``wclk`` of ``u_macro`` (fakeregfile_128x64)
     - ``macro_enable = rclk_on || wclk_on || bist_sel``
     - 41.6 %
     - 46.3 %
   * - ``u_core.u_hist1.u_macro_gate`` in ``regfile_128x64``
     - ``u_core.u_engine_gate``
     - pin ``rclk`` of ``u_macro`` (fakeregfile_128x64) and pin ``wclk`` of ``u_macro`` (fakeregfile_128x64)
     - ``macro_enable = rclk_on || wclk_on || bist_sel``
     - 58.9 %
     - 44.8 %
   * - ``u_core.u_hist2.u_macro_gate`` in ``regfile_128x64``
     - ``u_core.u_engine_gate``
     - pin ``rclk`` of ``u_macro`` (fakeregfile_128x64) and pin ``wclk`` of ``u_macro`` (fakeregfile_128x64)
     - ``macro_enable = rclk_on || wclk_on || bist_sel``
     - 60.0 %
     - 45.0 %
   * - ``u_core.u_link0.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 69.1 %
     - 69.2 %
   * - ``u_core.u_link1.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 69.1 %
     - 69.2 %
   * - ``u_core.u_rowbuf0.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 1.7 %
     - 24.9 %
   * - ``u_core.u_rowbuf1.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 46.3 %
     - 24.8 %
   * - ``u_core.u_window0.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 40.4 %
     - 44.3 %
   * - ``u_core.u_window1.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 40.4 %
     - 44.3 %
   * - ``u_core.u_window2.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 40.4 %
     - 44.3 %
   * - ``u_core.u_window3.u_macro_gate`` in ``sram_256x128``
     - ``u_core.u_engine_gate``
     - pin ``clk`` of ``u_macro`` (fakeram_256x128)
     - ``gate_enable = clk_on || bist_sel``
     - 40.4 %
     - 44.3 %

Unit gates
----------

A unit gate stops the registers of a unit outside the pass or phase in which
they work.

.. list-table::
   :header-rows: 1
   :widths: 30 17 20 21 6 6

   * - gate instance
     - clock in
     - sinks
     - enable
     - open on peak
     - open on photo
   * - ``u_core.u_back_end.u_builder_gate`` in ``back_end``
     - ``u_core.u_engine_gate``
     - 461 registers and 14 gates
     - ``finishing || scratch_active || reset_window``
     - 4.8 %
     - 1.9 %
   * - ``u_core.u_front_end.u_analysis_gate`` in ``front_end``
     - ``u_core.u_engine_gate``
     - 513 registers and 41 gates
     - ``analysis_pass || reset_window``
     - 25.9 %
     - 27.8 %
   * - ``u_core.u_mbist.u_controller_gate`` in ``mbist``
     - ``u_core.u_engine_gate``
     - 140 registers
     - ``clock_request || start || reset_window``
     - 0 %
     - 0 %
   * - ``u_core.u_search.u_search_gate`` in ``search``
     - ``u_core.u_engine_gate``
     - 2,236 registers and 40 gates
     - ``awake || reset_window``
     - 69.9 %
     - 70.4 %

Register banks
--------------

A bank gate stops a group of registers that load under one enable, so the group
needs no hold multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 30 17 20 21 6 6

   * - gate instance
     - clock in
     - sinks
     - enable
     - open on peak
     - open on photo
   * - ``u_core.u_back_end.u_code_builder.g_alphabet[0:4].u_bias_gate`` in ``code_builder``, 5 gates
     - ``u_core.u_back_end.u_builder_gate``
     - 8 registers per gate
     - ``(state == PREPARE && prepare_step == 4'd1 && prepare_alphabet == 3'(a)) || reset_window``
     - 0.1 %
     - 0.1 %
   * - ``u_core.u_back_end.u_code_builder.g_alphabet[0:4].u_total_gate`` in ``code_builder``, 5 gates
     - ``u_core.u_back_end.u_builder_gate``
     - 26 registers per gate
     - ``(state == PREPARE && prepare_step == 4'd10 && prepare_alphabet == 3'(a)) || reset_window``
     - 0.1 %
     - 0.1 %
   * - ``u_core.u_back_end.u_code_builder.u_route0.u_payload_gate`` in ``code_length_lane``
     - ``u_core.u_back_end.u_builder_gate``
     - 48 registers
     - ``shifted_valid || reset_window``
     - 77.4 %
     - 77.6 %
   * - ``u_core.u_back_end.u_code_builder.u_route0.u_previous_gate`` in ``code_length_lane``
     - ``u_core.u_back_end.u_builder_gate``
     - 48 registers
     - ``(shifted_valid && (slot == 4'd11 || shifted_flush) && !payload_index[0]) || reset_window``
     - 3.3 %
     - 3.3 %
   * - ``u_core.u_back_end.u_code_builder.u_route1.u_payload_gate`` in ``code_length_lane``
     - ``u_core.u_back_end.u_builder_gate``
     - 48 registers
     - ``shifted_valid || reset_window``
     - 65.1 %
     - 65.3 %
   * - ``u_core.u_back_end.u_code_builder.u_route1.u_previous_gate`` in ``code_length_lane``
     - ``u_core.u_back_end.u_builder_gate``
     - 48 registers
     - ``(shifted_valid && (slot == 4'd11 || shifted_flush) && !payload_index[0]) || reset_window``
     - 2.8 %
     - 2.8 %
   * - ``u_core.u_back_end.u_token_emitter.g_multiple[1:8].u_multiple_gate`` in ``token_emitter``, 8 gates
     - ``u_core.u_engine_gate``
     - 14 registers per gate
     - ``(!image_start && multiple_step == 4'(k)) || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_back_end.u_token_emitter.u_count_gate`` in ``token_emitter``
     - ``u_core.u_engine_gate``
     - 32 registers
     - ``sent_counted || image_start || reset_window``
     - 25.9 %
     - 24.5 %
   * - ``u_core.u_back_end.u_token_emitter.u_sum_gate`` in ``token_emitter``
     - ``u_core.u_engine_gate``
     - 14 registers
     - ``image_start || multiple_step <= 4'd8 || reset_window``
     - 0.1 %
     - < 0.1 %
   * - ``u_core.u_engine_control.u_bist_cycles_gate`` in ``engine_control``
     - ``u_core.u_engine_gate``
     - 32 registers
     - ``bist_start || bist_busy || reset_window``
     - 0 %
     - 0 %
   * - ``u_core.u_engine_control.u_match_cycles_gate`` in ``engine_control``
     - ``u_core.u_engine_gate``
     - 32 registers
     - ``image_start || match_pass || reset_window``
     - 69.3 %
     - 70.7 %
   * - ``u_core.u_engine_control.u_size_gate`` in ``engine_control``
     - ``u_core.u_engine_gate``
     - 33 registers
     - ``start_change || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_engine_control.u_snapshot_gate`` in ``engine_control``
     - ``u_core.u_engine_gate``
     - 209 registers
     - ``snapshot_change || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_front_end.u_config_gate`` in ``front_end``
     - ``u_core.u_engine_gate``
     - 67 registers
     - ``image_start || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_front_end.u_cross_color_search.u_segment_gate`` in ``cross_color_search``
     - ``u_core.u_front_end.u_analysis_gate``
     - 54 registers
     - ``accumulate_s8 || reset_window``
     - 97.4 %
     - 97.5 %
   * - ``u_core.u_front_end.u_pixel_input.u_final_gate`` in ``pixel_input``
     - ``u_core.u_engine_gate``
     - 13 registers
     - ``setup_step == 3'd6 || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_front_end.u_pixel_input.u_setup_gate`` in ``pixel_input``
     - ``u_core.u_engine_gate``
     - 36 registers
     - ``image_start || setup_step < 3'd6 || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_front_end.u_predictor_gate`` in ``front_end``
     - ``u_core.u_engine_gate``
     - 839 registers
     - ``valid_stage[2] || valid_stage[3] || reset_window``
     - 69.4 %
     - 72.2 %
   * - ``u_core.u_front_end.u_row_buffer.g_assembly[0:2].u_lane_gate`` in ``row_buffer``, 3 gates
     - ``u_core.u_engine_gate``
     - 32 registers per gate
     - ``(issue && lane == 2'(i)) || reset_window``
     - 12.6 %
     - 13.5 %
   * - ``u_core.u_front_end.u_row_buffer.u_first_gate`` in ``row_buffer``
     - ``u_core.u_engine_gate``
     - 32 registers
     - ``(valid_s1 && column_zero_s1) || reset_window``
     - 0.4 %
     - 0.2 %
   * - ``u_core.u_front_end.u_row_buffer.u_held_gate`` in ``row_buffer``
     - ``u_core.u_engine_gate``
     - 96 registers
     - ``(valid_s1 && fresh) || reset_window``
     - 13.0 %
     - 13.8 %
   * - ``u_core.u_front_end.u_row_buffer.u_issue_gate`` in ``row_buffer``
     - ``u_core.u_engine_gate``
     - 32 registers
     - ``issue || reset_window``
     - 50.5 %
     - 54.2 %
   * - ``u_core.u_front_end.u_row_buffer.u_window_gate`` in ``row_buffer``
     - ``u_core.u_engine_gate``
     - 160 registers
     - ``valid_s1 || reset_window``
     - 50.5 %
     - 54.2 %
   * - ``u_core.u_front_end.u_tile_analysis.g_last_gate[0:1].u_gate`` in ``tile_analysis``, 2 gates
     - ``u_core.u_front_end.u_analysis_gate``
     - 78 to 182 registers per gate
     - ``last_enable[g] || reset_window``
     - 0.8 %
     - 0.4 %
   * - ``u_core.u_front_end.u_tile_analysis.g_total_gate[0:2].g_used.u_gate`` in ``tile_analysis``, 3 gates
     - ``u_core.u_front_end.u_analysis_gate``
     - 13 to 182 registers per gate
     - ``total_enable[g] || reset_window``
     - 4.7 %
     - 5.4 %
   * - ``u_core.u_front_end.u_tile_analysis.u_segment_gate`` in ``tile_analysis``
     - ``u_core.u_front_end.u_analysis_gate``
     - 126 registers
     - ``accumulate_s6 || reset_window``
     - 97.4 %
     - 97.5 %
   * - ``u_core.u_front_end.u_tile_select.g_entry[0:31].u_entry_gate`` in ``tile_select``, 32 gates
     - ``u_core.u_front_end.u_analysis_gate``
     - 28 registers per gate
     - ``(state == OFFER && tile == 5'(k)) || reset_window``
     - < 0.1 %
     - < 0.1 %
   * - ``u_core.u_front_end.u_tile_select.u_centres_gate`` in ``tile_select``
     - ``u_core.u_front_end.u_analysis_gate``
     - 24 registers
     - ``state == FETCH || reset_window``
     - 0.1 %
     - 0.1 %
   * - ``u_core.u_front_end.u_tile_select.u_chosen_gate`` in ``tile_select``
     - ``u_core.u_front_end.u_analysis_gate``
     - 28 registers
     - ``state == FINISH || reset_window``
     - 0.1 %
     - 0.1 %
   * - ``u_core.u_front_end.u_transform.g_entry[0:8].u_entry_gate`` in ``transform``, 9 gates
     - ``u_core.u_engine_gate``
     - 34 registers per gate
     - ``(push && write_index == 4'(k)) || reset_window``
     - 2.8 %
     - 3.0 %
   * - ``u_core.u_search.u_chain_reads_gate`` in ``search``
     - ``u_core.u_search.u_search_gate``
     - 32 registers
     - ``counted_chain != 2'd0 || restart || reset_window``
     - 97.1 %
     - 95.7 %
   * - ``u_core.u_search.u_command_output.g_word[0:1].u_word_gate`` in ``command_output``, 2 gates
     - ``u_core.u_search.u_search_gate``
     - 128 registers per gate
     - ``(fetch_landed && flight_word[0] == 1'(k)) || reset_window``
     - 4.5 %
     - 4.8 %
   * - ``u_core.u_search.u_hash_insert.g_entry[0:7].u_entry_gate`` in ``hash_insert``, 8 gates
     - ``u_core.u_search.u_search_gate``
     - 37 registers per gate
     - ``(read_valid && read_pos[2:0] == 3'(i)) || reset_window``
     - 4.5 %
     - 4.8 %
   * - ``u_core.u_search.u_hash_insert.g_hash[0:15].u_hash_gate`` in ``hash_insert``, 16 gates
     - ``u_core.u_search.u_search_gate``
     - 14 registers per gate
     - ``hash_load[k]``
     - 2.3 %
     - 2.4 %
   * - ``u_core.u_search.u_hash_insert.u_group_gate`` in ``hash_insert``
     - ``u_core.u_search.u_search_gate``
     - 9 registers
     - ``read_valid || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_hash_insert.u_insert_gate`` in ``hash_insert``
     - ``u_core.u_search.u_search_gate``
     - 14 registers
     - ``insert || image_start || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_hash_insert.u_inserted_gate`` in ``hash_insert``
     - ``u_core.u_search.u_search_gate``
     - 5 registers
     - ``read_valid || image_start || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_hash_insert.u_pending_gate`` in ``hash_insert``
     - ``u_core.u_search.u_search_gate``
     - 32 registers
     - ``in_valid || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_hash_insert.u_read_gate`` in ``hash_insert``
     - ``u_core.u_search.u_search_gate``
     - 20 registers
     - ``insert || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_land_gate`` in ``search``
     - ``u_core.u_search.u_search_gate``
     - 14 registers
     - ``in_valid || restart || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_last_gate`` in ``search``
     - ``u_core.u_search.u_search_gate``
     - 32 registers
     - ``in_valid || reset_window``
     - 36.1 %
     - 38.5 %
   * - ``u_core.u_search.u_searched_gate`` in ``search``
     - ``u_core.u_search.u_search_gate``
     - 32 registers
     - ``counted_search || restart || reset_window``
     - 36.1 %
     - 34.4 %
   * - ``u_core.u_search.u_window.g_stage[0:2].u_stage_gate`` in ``window``, 3 gates
     - ``u_core.u_search.u_search_gate``
     - 32 registers per gate
     - ``(in_valid && lane == 2'(i)) || reset_window``
     - 9.0 %
     - 9.6 %
   * - ``u_core.u_search.u_window.u_word_gate`` in ``window``
     - ``u_core.u_search.u_search_gate``
     - 152 registers
     - ``word_load || reset_window``
     - 9.0 %
     - 9.6 %
   * - ``u_core.u_search.u_window_reads_gate`` in ``search``
     - ``u_core.u_search.u_search_gate``
     - 32 registers
     - ``counted_window || restart || reset_window``
     - 50.6 %
     - 52.8 %

AHB register banks
------------------

These gates are on ``fab_clk`` in the always-on domain. They open on a write of
their register and stay open while the synchronized fabric reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 30 17 20 21 6 6

   * - gate instance
     - clock in
     - sinks
     - enable
     - open on peak
     - open on photo
   * - ``u_aon.u_ahb_regs.u_bist_fail_gate`` in ``ahb_regs``
     - ``fab_clk``
     - 14 registers
     - ``control_write || (bist_done_event && bist_busy) || !rst_n``
     - < 0.1 %
     - < 0.1 %
   * - ``u_aon.u_ahb_regs.u_config_gate`` in ``ahb_regs``
     - ``fab_clk``
     - 1 register
     - ``config_write || !rst_n``
     - 0 %
     - < 0.1 %
   * - ``u_aon.u_ahb_regs.u_height_gate`` in ``ahb_regs``
     - ``fab_clk``
     - 21 registers
     - ``height_write || !rst_n``
     - < 0.1 %
     - < 0.1 %
   * - ``u_aon.u_ahb_regs.u_start_gate`` in ``ahb_regs``
     - ``fab_clk``
     - 33 registers
     - ``control_write || !rst_n``
     - < 0.1 %
     - < 0.1 %
   * - ``u_aon.u_ahb_regs.u_width_gate`` in ``ahb_regs``
     - ``fab_clk``
     - 11 registers
     - ``width_write || !rst_n``
     - < 0.1 %
     - < 0.1 %
