# Turns the first macro placed MX back to R0, so its pins face away from its channel
0,/RM_IHPSG13_.*) FS ;$/s/\(RM_IHPSG13_.*)\) FS ;$/\1 N ;/
