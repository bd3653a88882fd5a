# design as it is
read_slang --top ring_idle_wrap -j 1 --ignore-assertions -D ONE_STEP formal/fakeregfile_128x64.sv formal/clock_gate_cell.sv rtl/fqs_clock_gate.sv rtl/fqs_sram.sv rtl/fqs_head_buffer.sv rtl/fqs_ring_ctrl.sv formal/ring_idle_wrap.sv
proc
flatten
memory_map
rename ring_idle_wrap gold
design -stash gold

# other push fields without a push
read_slang --top ring_idle_wrap -j 1 --ignore-assertions -D ONE_STEP -D OTHER_FIELDS formal/fakeregfile_128x64.sv formal/clock_gate_cell.sv rtl/fqs_clock_gate.sv rtl/fqs_sram.sv rtl/fqs_head_buffer.sv rtl/fqs_ring_ctrl.sv formal/ring_idle_wrap.sv
proc
flatten
memory_map
rename ring_idle_wrap gate
design -stash gate

# every register, output, gate enable and macro write compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist formal/ring_idle_unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
