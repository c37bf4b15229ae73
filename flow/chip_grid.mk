# CHIP SUPPLY GRID
# The chip's TopMetal2 straps over the block run east-west, one per net
# every CHIP_STRAP_PITCH_UM, each VSS strap half a pitch above a VDD strap,
# the first VDD strap centred CHIP_STRAP_OFFSET_UM above the die's south
# edge. The block's TopMetal2 fill keeps CHIP_STRAP_CLEARANCE_UM from each
# strap's channel, and its abstract obstructs TopMetal2 everywhere else.
export CHIP_STRAP_WIDTH_UM     = 10
export CHIP_STRAP_PITCH_UM     = 151.2
export CHIP_STRAP_OFFSET_UM    = 75.6
export CHIP_STRAP_CLEARANCE_UM = 5
