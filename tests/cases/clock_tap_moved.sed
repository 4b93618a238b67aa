# The free clock's tap of channel A moved to the east column's north channel, beyond two macros from its registers
s/^\(    - channel_clock_BURST1 [^ ]* + [A-Z]* ( \)[0-9]* [0-9]*/\12300000 1250000/
