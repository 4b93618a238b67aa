# Drops the TopMetal2 obstruction from the abstract, which leaves the keep-out open on that layer
/^  OBS$/,/^  END$/{/^ *LAYER TopMetal2 ;$/{N;d}}
