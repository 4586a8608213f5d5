[tasks]
handshake
data
reach

[options]
handshake: mode prove
data: mode prove
data: timeout 1800
reach: mode cover
reach: depth 80
multiclock on

[engines]
handshake: abc pdr
data: abc pdr
reach: smtbmc yices

[script]
handshake: read_slang -DHANDSHAKE csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv fakeregfile_64x64.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
data: read_slang -DDATA csi_pkg.sv sync_bit.sv clear_handshake.sv port_buffer.sv sram_2clk_64x64.sv clock_gate.sv fakeregfile_64x64.sv ICGx1_ASAP7_75t_R.sv port_buffer_formal.sv --top port_buffer_formal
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
ICGx1_ASAP7_75t_R.sv
port_buffer_formal.sv
