rtl/sbd_sync.v
rtl/sbd_reset_sync.v
rtl/sbd_clock_gate.v
rtl/sbd_sram_sp.v
rtl/sbd_sram_tp.v
rtl/sbd_line_select.v
rtl/sbd_ring_segment.v
rtl/sbd_edge_filter.v
rtl/sbd_sync_step.v
rtl/sbd_bit_timing.v
rtl/sbd_frame_decoder.v
rtl/sbd_match.v
rtl/sbd_record_writer.v
rtl/sbd_slot.v
rtl/sbd_trigger_combine.v
rtl/sbd_record_drain.v
rtl/sbd.v
