# The ID's version field of release 2.1 changed from 2 to 3
s/{16'h4653, 8'h02, 8'(BG_POINTS)}/{16'h4653, 8'h03, 8'(BG_POINTS)}/
