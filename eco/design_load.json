{
    "top": "rrm",
    "files": [
        "build/rrm_load/rtl/rrm_pkg.sv",
        "build/rrm_load/rtl/rrm_clock_mux.sv",
        "build/rrm_load/rtl/rrm_clock_gate.sv",
        "build/rrm_load/rtl/rrm_sync.sv",
        "build/rrm_load/rtl/rrm_reset_sync.sv",
        "build/rrm_load/rtl/rrm_channel_ingress.sv",
        "build/rrm_load/rtl/rrm_slice.sv",
        "build/rrm_load/rtl/rrm_context_store.sv",
        "build/rrm_load/rtl/rrm_csr.sv",
        "build/rrm_load/rtl/rrm_desc_ingest.sv",
        "build/rrm_load/rtl/rrm_completion_tracker.sv",
        "build/rrm_load/rtl/rrm_order_queues.sv",
        "build/rrm_load/rtl/rrm_beat_selector.sv",
        "build/rrm_load/rtl/rrm_output_stage.sv",
        "build/rrm_load/rtl/rrm.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "aclk",
            "period_ns": 0.937,
            "target_ns": 0.937
        },
        {
            "port": "dfi_clk0",
            "period_ns": 1.874,
            "target_ns": 1.874
        },
        {
            "port": "dfi_clk1",
            "period_ns": 1.874,
            "target_ns": 1.874
        },
        {
            "port": "reg_clk",
            "period_ns": 10.0,
            "target_ns": 10.0
        },
        {
            "port": "scan_clk",
            "period_ns": 10.0,
            "target_ns": 10.0
        }
    ],
    "reset": {
        "port": "aresetn",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "dfi_rst0_n",
            "active": "low",
            "sync": false
        },
        {
            "port": "dfi_rst1_n",
            "active": "low",
            "sync": false
        },
        {
            "port": "reg_rst_n",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "rrm_tb",
        "files": [
            "views/sram_128x64_2clk.sv",
            "views/sram_128x64_1clk.sv",
            "build/rrm_load/tb/rrm_ref_model.sv",
            "build/rrm_load/tb/rrm_agents.sv",
            "build/rrm_load/tb/rrm_tb.sv"
        ],
        "inc": [],
        "data": [],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload",
            "+test=single_id",
            "+test=sixteen_ids",
            "+test=backpressure",
            "+test=odd_wrap,errors",
            "+test=reset_aclk",
            "+test=reset_dfi",
            "+test=entry_resets",
            "+test=alloc_wait,shift_inputs",
            "+test=registers,back_to_back,freeze,freeze_edges,freeze_status",
            "+test=latency,paired_handoff,missed_match,loaded_burst",
            "+test=random +seed=7"
        ]
    },
    "spec": "doc/interface.rst",
    "model": "build/rrm_load/tb/rrm_ref_model.sv",
    "macros": [
        "sram_128x64_2clk",
        "sram_128x64_1clk"
    ],
    "platform": "asap7",
    "flow": {
        "config": "Makefile",
        "sdc": [
            "build/rrm_load/constraints/rrm_func.sdc"
        ]
    },
    "goal": {
        "figure": "bench_throughput_pct",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
