{
    "top": "rrm",
    "files": [
        "rtl/rrm_pkg.sv",
        "rtl/rrm_clock_mux.sv",
        "rtl/rrm_clock_gate.sv",
        "rtl/rrm_sync.sv",
        "rtl/rrm_reset_sync.sv",
        "rtl/rrm_channel_ingress.sv",
        "rtl/rrm_slice.sv",
        "rtl/rrm_context_store.sv",
        "rtl/rrm_csr.sv",
        "rtl/rrm_desc_ingest.sv",
        "rtl/rrm_completion_tracker.sv",
        "rtl/rrm_order_queues.sv",
        "rtl/rrm_beat_selector.sv",
        "rtl/rrm_output_stage.sv",
        "rtl/rrm.sv"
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
            "period_ns": null,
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
            "tb/rrm_ref_model.sv",
            "tb/rrm_agents.sv",
            "tb/rrm_tb.sv"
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
            "+test=alloc_wait",
            "+test=registers,back_to_back,freeze,freeze_edges",
            "+test=latency",
            "+test=random +seed=7"
        ]
    },
    "spec": "doc/interface.rst",
    "model": "tb/rrm_ref_model.sv",
    "macros": [
        "sram_128x64_2clk",
        "sram_128x64_1clk"
    ],
    "platform": "asap7",
    "flow": {
        "config": "Makefile",
        "sdc": [
            "constraints/rrm_func.sdc"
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
