read_db $::env(HLU_BANK_ODB)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 2400}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(HLU_BANK_IMAGE)
