# One spare inverter moved by one site: the base layers differ.
s/^\(    - spare_drain_7_inv_0 sg13g2_inv_2 + PLACED ( \)2317920 /\12318400 /
