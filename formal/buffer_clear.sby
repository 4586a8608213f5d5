[tasks]
handshake
control
fresh
order
reach

[options]
handshake: mode prove
control: mode prove
fresh: mode prove
fresh: depth 1
order: mode prove
order: depth 1
reach: mode cover
reach: depth 80
multiclock on

[engines]
handshake: abc pdr
control: abc pdr
fresh: smtbmc yices
order: smtbmc yices
reach: smtbmc yices

[script]
handshake: read_slang -DHANDSHAKE csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv fakeregfile_64x64.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
control: read_slang -DCONTROL csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv fakeregfile_64x64.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
fresh: read_slang -DFRESH csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv regfile_watched.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
order: read_slang -DORDER csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv regfile_watched.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
reach: read_slang csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv fakeregfile_64x64.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
prep -top port_buffer_formal

[files]
../rtl/csi_pkg.sv
../rtl/sync_bit.sv
../rtl/clear_handshake.sv
../rtl/port_buffer.sv
../rtl/sram_2clk_64x64.sv
../rtl/clock_gate.sv
../rtl/models/fakeregfile_64x64.sv
regfile_watched.sv
ICGx1_ASAP7_75t_R.sv
port_buffer_formal.sv
