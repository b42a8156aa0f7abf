{
  "top": "beamformer",
  "files": [
    "rtl/sky130/sram_512x32.v",
    "rtl/sky130/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/link_reset.v",
    "rtl/event_sync.v",
    "rtl/async_fifo.v",
    "rtl/packet_port.v",
    "rtl/config_regs.v",
    "rtl/hop_control.v",
    "rtl/command_unit.v",
    "rtl/cmac.v",
    "rtl/divider.v",
    "rtl/lane.v",
    "rtl/lane_dispatch.v",
    "rtl/filterbank_frame.v",
    "rtl/filterbank.v",
    "rtl/beamformer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_audio",
      "period_ns": 81.38,
      "target_ns": 81.38
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_audio_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beamformer_tb",
    "files": [
      "tb/beamformer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=real_rate",
      "+test=config",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=queued",
      "+test=silence_noise",
      "+test=divider",
      "+test=reset_core +seed=1",
      "+test=reset_audio +seed=2",
      "+test=reset_both +seed=3 +cut_hop=1",
      "+test=reset_mixed +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/beamformer_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "port",
    "documents": [
      "Kunming-GSC partition hand-off, sections Function, Memories, Port and Targets"
    ]
  }
}
