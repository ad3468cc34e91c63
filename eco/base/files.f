rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/tag_sram.sv
rtl/backptr_sram.sv
rtl/apb_bridge.sv
rtl/csr.sv
rtl/sram_clear.sv
rtl/snoop_ingress.sv
rtl/device_ingress.sv
rtl/serial_arbiter.sv
rtl/serial_pipe.sv
eco/base/rtl/device_pipe.sv
rtl/conflict_queue.sv
rtl/binv_tracker.sv
rtl/snoop_response.sv
eco/base/rtl/bank_crossbar.sv
rtl/tag_bank.sv
rtl/ats_walker.sv
eco/base/rtl/snoop_filter.sv
