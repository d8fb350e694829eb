{
  "top": "otoro_srg",
  "files": [
    "rtl/srg_sync.sv",
    "rtl/srg_reset_sync.sv",
    "rtl/srg_clock_gate.sv",
    "rtl/srg_sram_256x34.sv",
    "rtl/srg_sram_64x256.sv",
    "rtl/srg_snoop_queue.sv",
    "rtl/srg_mirror_ctl.sv",
    "rtl/srg_tag_way.sv",
    "rtl/srg_conflict.sv",
    "rtl/srg_resp.sv",
    "rtl/srg_data_return.sv",
    "rtl/srg_d2h_output.sv",
    "rtl/srg_dirty_data.sv",
    "rtl/srg_ahb_slave.sv",
    "rtl/srg_regs.sv",
    "rtl/otoro_srg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otoro_srg_tb",
    "files": [
      "tb/srg_ref_model.sv",
      "tb/otoro_srg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=opcodes +seed=1 +then=hold_first,hold_handshake",
      "+test=conflicts +seed=2 +then=skid_direct",
      "+test=dirty +seed=3 +then=skid_race,skid_clean",
      "+test=ordering +seed=4 +then=hold_stage",
      "+test=full +seed=1 +then=skid_longest",
      "+test=ahb +seed=1",
      "+test=resets +seed=1 +then=skid_reset",
      "+test=resets +seed=2 +then=pulled_behind_writeback +verilator+rand+reset+2 +verilator+seed+7",
      "+test=parity +seed=1 +then=skid_pulled",
      "+test=random +seed=5 +then=stage_reset",
      "+test=random +seed=6 +then=d2h_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/srg_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/otoro_srg.sdc"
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
