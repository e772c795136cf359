# A spare flop that is not the scan swap's cell: the count must fail on it
s/^\(    - spare_00_flop0\) SDFHx1_ASAP7_75t_\([A-Z]*\) /\1 DFFHQNx1_ASAP7_75t_\2 /
