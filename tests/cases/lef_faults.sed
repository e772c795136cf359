# ============================================================================
# lef_faults.sed : abstract with a moved pin, short outline, bad obstructions
# ============================================================================

# West pin moved from M4 to M5
/^  PIN acc_in_header\[0\]$/,/^  END acc_in_header\[0\]$/s/LAYER M4 ;/LAYER M5 ;/

# Outline cut to 100 um wide
s/^  SIZE [0-9.]* BY/  SIZE 100.000 BY/

# No obstruction on M3
/^    LAYER M3 ;$/,/RECT/d

# Power pin on M8
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/

# Whole-outline obstruction, copied from M7, on M8, M9 and the via layer V8
/^    LAYER M7 ;$/{n;h;}
/^    LAYER M8 ;$/G
/^  END$/{x;s/.*/    LAYER M9 ;\n&\n    LAYER V8 ;\n&/;p;x;}
