# The busy scene's run with one frame dropped
s/, 8 committed, 0 overflowed,/, 7 committed, 1 overflowed,/
