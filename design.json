{
  "top": "router",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_matrix.sv",
    "rtl/crossbar.sv",
    "rtl/first_one.sv",
    "rtl/input_unit.sv",
    "rtl/output_unit.sv",
    "rtl/prefix_or.sv",
    "rtl/queue_control.sv",
    "rtl/queue_ram.sv",
    "rtl/register_file.sv",
    "rtl/reset_delay.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/router.sv",
    "rtl/switch_allocator.sv",
    "rtl/vc_allocator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.523, "target_ns": 9.523},
    {"port": "s_axi_aclk", "period_ns": 19.046, "target_ns": 19.046}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "router_tb",
    "files": ["tb/router_model.sv", "tb/router_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=back_to_back",
      "+test=blocked_output",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=protocol_errors",
      "+test=local_tags",
      "+test=config_change",
      "+test=axi_collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/router_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
