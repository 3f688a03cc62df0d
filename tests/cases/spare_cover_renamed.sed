# ==============================================================================
# spare_cover_renamed.sed  Cover islands no longer named as spares
# ==============================================================================

s/spare_cover/other_cover/g
