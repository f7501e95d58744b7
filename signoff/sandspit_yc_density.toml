# ==============================================================================
# sandspit_yc_density.toml  Block decks with the kit's density rules
# ==============================================================================

# The block's own configuration with the density rules on. TopMetal2 is left
# to the chip, and only the chip's TopMetal2 fill can meet TM2.c, so the
# block's sign-off run leaves density out and this run reports it.
include = "signoff/sandspit_yc.toml"

[decks]
density = true
