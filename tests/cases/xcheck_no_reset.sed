# Takes the reset off the flop that drives apb_pready
/\.Q(apb_pready)/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
