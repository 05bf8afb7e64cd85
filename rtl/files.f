rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/core_reset.sv
rtl/ahb_regs.sv
rtl/offset_product.sv
rtl/descriptor_sequencer.sv
rtl/window_loader.sv
rtl/range_gen.sv
rtl/sqrt_pipe.sv
rtl/phase_mul.sv
rtl/interp.sv
rtl/rotator.sv
rtl/pair_acc.sv
rtl/ring_ram.sv
rtl/lane.sv
rtl/output_packer.sv
rtl/ffbp_engine.sv
rtl/macros/fakeregfile_128x64.sv
