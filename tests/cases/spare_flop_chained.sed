# One spare flop listed in the first chain
/^chain 0 /a\
  spare_00_flop0
