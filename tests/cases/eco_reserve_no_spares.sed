# The spare cells renamed, as in a layout placed without them
s/^\(    - \)spare_/\1unused_/
