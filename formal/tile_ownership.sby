[tasks]
entry_00
entry_01
entry_02
entry_03
entry_04
entry_05
entry_06
entry_07
entry_08
entry_09
entry_10
entry_11
entry_12
entry_13
entry_14
entry_15
entry_16
entry_17
entry_18
entry_19
entry_20
entry_21
entry_22
entry_23
entry_24
entry_25
entry_26
entry_27
entry_28
entry_29
entry_30
entry_31
scheduler
rest
fifo
slot_00
slot_01
slot_02
slot_03
slot_04
slot_05
slot_06
slot_07
slot_08
slot_09
slot_10
slot_11
slot_12
slot_13
slot_14
reach

[options]
~reach: mode prove
~reach: depth 1
reach: mode cover
reach: depth 24

[engines]
smtbmc yices

[script]
entry_00: read_slang --unroll-limit=100000 -G CHECK=0 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_01: read_slang --unroll-limit=100000 -G CHECK=1 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_02: read_slang --unroll-limit=100000 -G CHECK=2 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_03: read_slang --unroll-limit=100000 -G CHECK=3 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_04: read_slang --unroll-limit=100000 -G CHECK=4 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_05: read_slang --unroll-limit=100000 -G CHECK=5 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_06: read_slang --unroll-limit=100000 -G CHECK=6 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_07: read_slang --unroll-limit=100000 -G CHECK=7 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_08: read_slang --unroll-limit=100000 -G CHECK=8 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_09: read_slang --unroll-limit=100000 -G CHECK=9 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_10: read_slang --unroll-limit=100000 -G CHECK=10 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_11: read_slang --unroll-limit=100000 -G CHECK=11 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_12: read_slang --unroll-limit=100000 -G CHECK=12 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_13: read_slang --unroll-limit=100000 -G CHECK=13 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_14: read_slang --unroll-limit=100000 -G CHECK=14 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_15: read_slang --unroll-limit=100000 -G CHECK=15 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_16: read_slang --unroll-limit=100000 -G CHECK=16 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_17: read_slang --unroll-limit=100000 -G CHECK=17 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_18: read_slang --unroll-limit=100000 -G CHECK=18 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_19: read_slang --unroll-limit=100000 -G CHECK=19 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_20: read_slang --unroll-limit=100000 -G CHECK=20 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_21: read_slang --unroll-limit=100000 -G CHECK=21 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_22: read_slang --unroll-limit=100000 -G CHECK=22 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_23: read_slang --unroll-limit=100000 -G CHECK=23 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_24: read_slang --unroll-limit=100000 -G CHECK=24 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_25: read_slang --unroll-limit=100000 -G CHECK=25 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_26: read_slang --unroll-limit=100000 -G CHECK=26 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_27: read_slang --unroll-limit=100000 -G CHECK=27 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_28: read_slang --unroll-limit=100000 -G CHECK=28 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_29: read_slang --unroll-limit=100000 -G CHECK=29 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_30: read_slang --unroll-limit=100000 -G CHECK=30 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
entry_31: read_slang --unroll-limit=100000 -G CHECK=31 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
scheduler: read_slang --unroll-limit=100000 -G CHECK=32 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
rest: read_slang --unroll-limit=100000 -G CHECK=33 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
fifo: read_slang --unroll-limit=100000 -G CHECK=34 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_00: read_slang --unroll-limit=100000 -G CHECK=35 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_01: read_slang --unroll-limit=100000 -G CHECK=36 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_02: read_slang --unroll-limit=100000 -G CHECK=37 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_03: read_slang --unroll-limit=100000 -G CHECK=38 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_04: read_slang --unroll-limit=100000 -G CHECK=39 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_05: read_slang --unroll-limit=100000 -G CHECK=40 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_06: read_slang --unroll-limit=100000 -G CHECK=41 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_07: read_slang --unroll-limit=100000 -G CHECK=42 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_08: read_slang --unroll-limit=100000 -G CHECK=43 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_09: read_slang --unroll-limit=100000 -G CHECK=44 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_10: read_slang --unroll-limit=100000 -G CHECK=45 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_11: read_slang --unroll-limit=100000 -G CHECK=46 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_12: read_slang --unroll-limit=100000 -G CHECK=47 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_13: read_slang --unroll-limit=100000 -G CHECK=48 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
slot_14: read_slang --unroll-limit=100000 -G CHECK=49 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
reach: read_slang --unroll-limit=100000 -G CHECK=-1 csi_pkg.sv tile_queue.sv tile_reader.sv output_fifo.sv output_merger.sv write_scheduler.sv tile_ownership_check.sv --top tile_ownership_check
prep -top tile_ownership_check
# the units' own assertions assume every handshake in full, so only the ownership is proved here
chformal -remove t:$check a:src=tile_ownership_check.sv* %d

[files]
../rtl/csi_pkg.sv
../rtl/tile_queue.sv
../rtl/tile_reader.sv
../rtl/output_fifo.sv
../rtl/output_merger.sv
../rtl/write_scheduler.sv
tile_ownership_check.sv
