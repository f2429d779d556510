{
 "top": "mtp",
 "files": [
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_64x256.sv",
  "rtl/sram_256x32.sv",
  "rtl/register_file.sv",
  "rtl/config_crossing.sv",
  "rtl/status_crossing.sv",
  "rtl/record_decoder.sv",
  "rtl/triangle_setup.sv",
  "rtl/block_gather.sv",
  "rtl/vertex_lane.sv",
  "rtl/crack_fixer.sv",
  "rtl/triangle_assembler.sv",
  "rtl/cluster_packer.sv",
  "rtl/cluster_streamer.sv",
  "rtl/mtp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "cfg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "mtp_tb",
  "files": [
   "tb/mtp_tb_pkg.sv",
   "tb/stream_source.sv",
   "tb/stream_sink.sv",
   "tb/register_master.sv",
   "tb/mtp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 2,
  "plusargs": [
   "+test=workload",
   "+test=level3",
   "+test=small",
   "+test=alternating",
   "+test=partial",
   "+test=stall_block",
   "+test=stall_level",
   "+test=reset_core",
   "+test=reset_hold",
   "+test=reset_cfg",
   "+test=registers",
   "+test=bankfill"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/mtp_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/mtp_func.sdc"
  ]
 },
 "goal": {
  "figure": "core_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
