{
 "top": "elorn_esu",
 "files": [
  "rtl/elorn_esu.sv",
  "rtl/esu_align_column.sv",
  "rtl/esu_bank.sv",
  "rtl/esu_beat_queue.sv",
  "rtl/esu_bist_control.sv",
  "rtl/esu_bist_result_mux.sv",
  "rtl/esu_clock_gate.sv",
  "rtl/esu_clock_mux.sv",
  "rtl/esu_context_control.sv",
  "rtl/esu_csa.sv",
  "rtl/esu_digit_bus.sv",
  "rtl/esu_drain_select.sv",
  "rtl/esu_front_end.sv",
  "rtl/esu_leading_zeros.sv",
  "rtl/esu_mbist.sv",
  "rtl/esu_misr.sv",
  "rtl/esu_normalizer.sv",
  "rtl/esu_operand_input.sv",
  "rtl/esu_pairing.sv",
  "rtl/esu_park_unit.sv",
  "rtl/esu_pass_stage.sv",
  "rtl/esu_register_port.sv",
  "rtl/esu_reset_pipeline.sv",
  "rtl/esu_result_queue.sv",
  "rtl/esu_rounder.sv",
  "rtl/esu_segment.sv",
  "rtl/esu_segment_deposit.sv",
  "rtl/esu_segment_resolve.sv",
  "rtl/esu_slot_permute.sv",
  "rtl/esu_sram.sv",
  "rtl/esu_sync.sv",
  "rtl/esu_tap.sv",
  "rtl/esu_transport.sv",
  "rtl/esu_unpack.sv",
  "rtl/esu_unpack_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "tck",
   "period_ns": 20,
   "target_ns": 20
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "elorn_esu_tb",
  "files": [
   "tb/elorn_esu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 5,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=directed",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=contexts",
   "+test=interleaved +seed=1",
   "+test=backtoback +seed=1",
   "+test=resets +seed=1",
   "+test=registers",
   "+test=tap",
   "+test=tapreset +seed=1",
   "+test=bistfault +sram_fault=u_bank0*sram1,a7,46,1;u_bank5*sram1,3b,17,0;u_bank4*sram1,5f,9,1;u_bank4*sram1,13,2,0;u_bank3*sram0,c6,40,1;u_bank3*sram0,c6,33,1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/esu_model.py",
 "macros": [
  "fakeram_256x64",
  "esu_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/elorn_esu/config.mk",
  "sdc": [
   "constraints/elorn_esu/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
