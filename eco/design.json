{
  "top": "butare_jbm",
  "files": [
    "build/eco2/src/rtl/mem_512x32.sv",
    "build/eco2/src/rtl/mem_256x32.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/revision_tie.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/lane_capture.sv",
    "build/eco2/src/rtl/lane_fifo.sv",
    "build/eco2/src/rtl/lane_align.sv",
    "build/eco2/src/rtl/packet_parser.sv",
    "build/eco2/src/rtl/burst_fifo.sv",
    "build/eco2/src/rtl/frame_timer.sv",
    "build/eco2/src/rtl/circuit_table.sv",
    "build/eco2/src/rtl/register_port.sv",
    "build/eco2/src/rtl/arrival_pipeline.sv",
    "build/eco2/src/rtl/page_allocator.sv",
    "build/eco2/src/rtl/payload_writer.sv",
    "build/eco2/src/rtl/playout_engine.sv",
    "build/eco2/src/rtl/butare_jbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_lclk0",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "rx_lclk1",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "rx_lclk2",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "rx_lclk3",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "butare_jbm_tb",
    "files": [
      "build/eco2/src/tb/butare_jbm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=registers +period_ns=10",
      "+test=sequence +period_ns=10",
      "+test=resync +period_ns=10",
      "+test=recenter +period_ns=10",
      "+test=pages +period_ns=10",
      "+test=resets +period_ns=10",
      "+test=circuits +period_ns=10",
      "+test=linerate +period_ns=10",
      "+test=workload +period_ns=10",
      "+test=lone_start +period_ns=10",
      "+test=read_after_request +period_ns=10",
      "+test=disable_walk +period_ns=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/jbm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/butare_jbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
