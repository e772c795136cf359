# One spare output put on its cluster's tie-low net, so it is no longer open
s/^\(    - spare_00_zero\) /\1 ( spare_00_inv0 Y ) /
