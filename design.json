{
 "top": "match_engine",
 "files": [
  "rtl/lib/sync_bit.sv",
  "rtl/lib/sync_reset.sv",
  "rtl/lib/clock_gate.sv",
  "rtl/lib/clamp_low.sv",
  "rtl/lib/clamp_high.sv",
  "rtl/lib/sram_256x128.sv",
  "rtl/lib/sram_64x256.sv",
  "rtl/lib/regfile_128x64.sv",
  "rtl/front/cross_color_search.sv",
  "rtl/front/magnitude_bits.sv",
  "rtl/front/pixel_input.sv",
  "rtl/front/predictor_bank.sv",
  "rtl/front/row_buffer.sv",
  "rtl/front/tile_analysis.sv",
  "rtl/front/tile_select.sv",
  "rtl/front/transform.sv",
  "rtl/front/front_end.sv",
  "rtl/search/search_pkg.sv",
  "rtl/search/candidate_queue.sv",
  "rtl/search/chain_lane.sv",
  "rtl/search/chain_walker.sv",
  "rtl/search/command_output.sv",
  "rtl/search/hash_insert.sv",
  "rtl/search/match_compare.sv",
  "rtl/search/window.sv",
  "rtl/search/search.sv",
  "rtl/back/cache_index.sv",
  "rtl/back/code_builder.sv",
  "rtl/back/code_length_lane.sv",
  "rtl/back/color_cache.sv",
  "rtl/back/histogram.sv",
  "rtl/back/histogram_bank.sv",
  "rtl/back/plane_code.sv",
  "rtl/back/prefix_symbol.sv",
  "rtl/back/token_emitter.sv",
  "rtl/back/token_output.sv",
  "rtl/back/back_end.sv",
  "rtl/control/engine_control.sv",
  "rtl/control/mbist.sv",
  "rtl/aon/ring_stage.sv",
  "rtl/aon/power_control.sv",
  "rtl/aon/ahb_regs.sv",
  "rtl/aon/aon.sv",
  "rtl/core.sv",
  "rtl/match_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "eng_clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "fab_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "eng_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "match_engine_tb",
  "files": [
   "tb/match_engine_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases",
   "eco/eco1/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 20,
  "plusargs": [
   "+test=photo",
   "+test=peak",
   "+test=bist",
   "+test=bist_fault +stuck_256x128=u_macro +stuck_64x256=u_macro +stuck_128x64=u_macro +bist_fail=3fff",
   "+test=ahb",
   "+test=stalls",
   "+test=edges",
   "+test=eng_reset",
   "+test=fab_reset",
   "+test=reset_min",
   "+test=reset_sweep",
   "+test=power"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/match_engine.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "match_cycles_per_pixel",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
