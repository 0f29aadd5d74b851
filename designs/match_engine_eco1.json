{
 "top": "match_engine",
 "files": [
  "build/eco1/src/rtl/lib/sync_bit.sv",
  "build/eco1/src/rtl/lib/sync_reset.sv",
  "build/eco1/src/rtl/lib/clock_gate.sv",
  "build/eco1/src/rtl/lib/clamp_low.sv",
  "build/eco1/src/rtl/lib/clamp_high.sv",
  "build/eco1/src/rtl/lib/sram_256x128.sv",
  "build/eco1/src/rtl/lib/sram_64x256.sv",
  "build/eco1/src/rtl/lib/regfile_128x64.sv",
  "build/eco1/src/rtl/front/cross_color_search.sv",
  "build/eco1/src/rtl/front/magnitude_bits.sv",
  "build/eco1/src/rtl/front/pixel_input.sv",
  "build/eco1/src/rtl/front/predictor_bank.sv",
  "build/eco1/src/rtl/front/row_buffer.sv",
  "build/eco1/src/rtl/front/tile_analysis.sv",
  "build/eco1/src/rtl/front/tile_select.sv",
  "build/eco1/src/rtl/front/transform.sv",
  "build/eco1/src/rtl/front/front_end.sv",
  "build/eco1/src/rtl/search/search_pkg.sv",
  "build/eco1/src/rtl/search/candidate_queue.sv",
  "build/eco1/src/rtl/search/chain_lane.sv",
  "build/eco1/src/rtl/search/chain_walker.sv",
  "build/eco1/src/rtl/search/command_output.sv",
  "build/eco1/src/rtl/search/hash_insert.sv",
  "build/eco1/src/rtl/search/match_compare.sv",
  "build/eco1/src/rtl/search/window.sv",
  "build/eco1/src/rtl/search/search.sv",
  "build/eco1/src/rtl/back/cache_index.sv",
  "build/eco1/src/rtl/back/code_builder.sv",
  "build/eco1/src/rtl/back/code_length_lane.sv",
  "build/eco1/src/rtl/back/color_cache.sv",
  "build/eco1/src/rtl/back/histogram.sv",
  "build/eco1/src/rtl/back/histogram_bank.sv",
  "build/eco1/src/rtl/back/plane_code.sv",
  "build/eco1/src/rtl/back/prefix_symbol.sv",
  "build/eco1/src/rtl/back/token_emitter.sv",
  "build/eco1/src/rtl/back/token_output.sv",
  "build/eco1/src/rtl/back/back_end.sv",
  "build/eco1/src/rtl/control/engine_control.sv",
  "build/eco1/src/rtl/control/mbist.sv",
  "build/eco1/src/rtl/aon/ring_stage.sv",
  "build/eco1/src/rtl/aon/power_control.sv",
  "build/eco1/src/rtl/aon/ahb_regs.sv",
  "build/eco1/src/rtl/aon/aon.sv",
  "build/eco1/src/rtl/core.sv",
  "build/eco1/src/rtl/match_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "eng_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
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
   "build/eco1/src/tb/match_engine_tb.sv"
  ],
  "inc": [
   "build/eco1/src/tb"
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
