rtl/tsync_cg.sv
rtl/tsync_sync.sv
rtl/tsync_rst_sync.sv
rtl/tsync_sbuf.sv
rtl/tsync_softbuf.sv
rtl/tsync_crc8.sv
rtl/tsync_writer.sv
rtl/tsync_descq.sv
rtl/tsync_estq.sv
rtl/tsync_sched.sv
rtl/tsync_reader.sv
rtl/tsync_interp.sv
rtl/tsync_derot.sv
rtl/tsync_symq.sv
rtl/tsync_softmap.sv
rtl/tsync_em.sv
rtl/tsync.sv
