+incdir+rtl
rtl/rtx_clock_mux.sv
rtl/rtx_reset_sync.sv
rtl/rtx_sync.sv
rtl/rtx_clock_gate.sv
rtl/rtx_sram_256x128.sv
rtl/rtx_sram_256x64.sv
rtl/rtx_regfile_64x64.sv
rtl/rtx_link_reset_hif.sv
rtl/rtx_link_reset_core.sv
rtl/rtx_ingress_fifo.sv
rtl/rtx_slot_alloc.sv
rtl/rtx_store.sv
rtl/rtx_fresh_queue.sv
rtl/rtx_read_recount.sv
rtl/rtx_rotator.sv
rtl/rtx_flit_accum.sv
rtl/rtx_packer.sv
rtl/rtx_crc.sv
rtl/rtx_egress.sv
rtl/rtx_ack_table.sv
rtl/rtx_ack_unit.sv
rtl/rtx_timeout.sv
rtl/rtx_retx_sched.sv
rtl/rtx_completion.sv
rtl/rtx_manifest.sv
rtl/rtx_cpl_fifo.sv
rtl/rtx_ring_node.sv
rtl/rtx_csr.sv
rtl/borkum_rtx_lr.sv
