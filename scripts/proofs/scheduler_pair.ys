# Frozen scheduler
read_slang gold/m2s_pkg.sv gold/clock_gate.sv ICGx1_ASAP7_75t_L.sv gold/ingress_sched_lines.sv gold/ingress_scheduler.sv --top ingress_scheduler
hierarchy -top ingress_scheduler
proc
flatten
rename ingress_scheduler gold
tee -q -o outputs.txt select -list gold/o:*
tee -q -o registered.txt select -list gold/t:$dff %x:+[Q] gold/o:* %i
design -stash gold

# Mutated copy
read_slang mutant/m2s_pkg.sv mutant/clock_gate.sv ICGx1_ASAP7_75t_L.sv mutant/ingress_sched_lines.sv mutant/ingress_scheduler.sv --top ingress_scheduler
hierarchy -top ingress_scheduler
proc
flatten
rename ingress_scheduler gate
design -stash gate

# Registers and latches as outputs, so that the wrapper compares the state of both copies
# Nothing is cleaned before this: opt_clean would drop registers that no logic reads and leave their exposed bits
# undriven.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -dff -shared gold gate
expose -shared gold/t:$dlatch %co gate/t:$dlatch %co
opt_clean
check -assert gold gate
write_rtlil pair.il
write_json pair.json
