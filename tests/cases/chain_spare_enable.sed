# chain_spare_enable.sed : fault case of the hand-off's chain order trace.
# Ties the scan enable of the first spare flop high, from its cluster's TIEHI
# net, so that the flop would shift; the trace must refuse it.
/ spare_00_flop0 (/,/;/ s/\.SE(spare_00_zero)/.SE(spare_00_one)/
