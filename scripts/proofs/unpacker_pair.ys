# Frozen unpacker
read_slang gold/m2s_pkg.sv gold/clock_gate.sv ICGx1_ASAP7_75t_L.sv gold/ingress_header_skid.sv gold/ingress_unpacker.sv --top ingress_unpacker
hierarchy -top ingress_unpacker
proc
flatten
rename ingress_unpacker gold
tee -q -o outputs.txt select -list gold/o:*
tee -q -o registered.txt select -list gold/t:$dff %x:+[Q] gold/o:* %i
design -stash gold

# Mutated copy
read_slang mutant/m2s_pkg.sv mutant/clock_gate.sv ICGx1_ASAP7_75t_L.sv mutant/ingress_header_skid.sv mutant/ingress_unpacker.sv --top ingress_unpacker
hierarchy -top ingress_unpacker
proc
flatten
rename ingress_unpacker gate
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
