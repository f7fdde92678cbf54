# CHECKS THAT END THE STAGE
# With both corners loaded the end checks name no corner and take the first, the slow one,
# which --no-guess reports as STA-1556. The stage reports each corner's slack itself.
check_run -allow STA-1556 $::env(LAYOUT_CHECKS)
