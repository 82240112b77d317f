# Bad input for scripts/gate_window.sh: the demapper's gate enable register
# loads 1 in every cycle, so its clock gate never closes
s/^      gate_enable <= gate_enable_next;$/      gate_enable <= 1'b1;/
