# Deliberate test fault: the core event counters lose their reset
# file: csu_core_ctrl.sv
# expect: TRI_COUNT
/^        value <= 32'd0;$/d
