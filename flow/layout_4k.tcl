# The 4,096-word derivative

# The outline follows the netlist until the derivative's RTL freeze

# Pins on the 1.0 abstract's edges and layers and in its order, at places that
# follow the new outline
set pin_placement edges
