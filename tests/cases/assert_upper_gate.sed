# Upper column gates open in lower rows too, taking the held zero
s/    assign upper_enable = selected & ~row\[2\];/    assign upper_enable = selected;/
