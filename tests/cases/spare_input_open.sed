# One spare input taken off its tie net, so it floats
s/ ( spare_00_nand0 A )//
