# The scan enable is held at 0 by case analysis in the functional constraints, and
# repair leaves such nets alone unless asked, so it would drive every scan flop
# and clock gate unbuffered.
repair_design -case_ports
