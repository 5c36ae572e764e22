{
 "top": "illite_gpm",
 "files": [
  "rtl/gpm_sync.sv",
  "rtl/gpm_reset_sync.sv",
  "rtl/gpm_clock_gate.sv",
  "rtl/gpm_sram_template.sv",
  "rtl/gpm_sram_weight.sv",
  "rtl/gpm_fifo.sv",
  "rtl/gpm_ingress.sv",
  "rtl/gpm_desc_queue.sv",
  "rtl/gpm_template_store.sv",
  "rtl/gpm_sequencer.sv",
  "rtl/gpm_broadcast.sv",
  "rtl/gpm_blend.sv",
  "rtl/gpm_cost_tree.sv",
  "rtl/gpm_lane.sv",
  "rtl/gpm_lane_field.sv",
  "rtl/gpm_compare_exchange.sv",
  "rtl/gpm_sort16.sv",
  "rtl/gpm_merge32.sv",
  "rtl/gpm_merge_keep32.sv",
  "rtl/gpm_rank.sv",
  "rtl/gpm_result_queue.sv",
  "rtl/gpm_select.sv",
  "rtl/gpm_toggle_sync.sv",
  "rtl/gpm_weight_bridge_fabric.sv",
  "rtl/gpm_weight_bridge_core.sv",
  "rtl/gpm_revision.sv",
  "rtl/gpm_ahb_slave.sv",
  "rtl/gpm_config.sv",
  "rtl/illite_gpm.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "defines": {
  "GPM_LANES": "8",
  "GPM_REVISION": "32"
 },
 "bench": {
  "top": "illite_gpm_tb",
  "files": [
   "tb/gpm_reference_pkg.sv",
   "tb/illite_gpm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shapes",
   "+test=cases",
   "+test=mixed",
   "+test=chain",
   "+test=backpressure",
   "+test=full",
   "+test=malformed",
   "+test=ahb",
   "+test=weight_race",
   "+test=resets"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gpm_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Fixed and Floating Point Packages",
   "Arithmetic Circuits"
  ]
 }
}
