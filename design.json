{
  "top": "manaus_sf",
  "files": [
    "rtl/sf_reset_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_ram_256x64.sv",
    "rtl/sf_regfile_64x64.sv",
    "rtl/sf_secded_enc.sv",
    "rtl/sf_secded_dec.sv",
    "rtl/sf_req_queue.sv",
    "rtl/sf_issue.sv",
    "rtl/sf_tag_way.sv",
    "rtl/sf_write_path.sv",
    "rtl/sf_select.sv",
    "rtl/sf_plru.sv",
    "rtl/sf_err_iso.sv",
    "rtl/sf_binv.sv",
    "rtl/sf_axi_slave.sv",
    "rtl/sf_csr.sv",
    "rtl/manaus_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "axi_clk", "period_ns": 1.874, "target_ns": 1.874}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "manaus_sf_tb",
    "files": ["tb/sf_tb_inject_pkg.sv", "tb/manaus_sf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=replay",
      "+test=errors",
      "+test=retire",
      "+test=pending",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=3",
      "+test=walk_join",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/manaus_sf_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/manaus_sf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
