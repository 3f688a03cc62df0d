# ==============================================================================
# spare_used_open.sed      One input of a used spare taken off its net
# ==============================================================================

# Tie nets hold free spares, whose terms may run on over several lines. On
# every other net a spare input belongs to a used spare, and only the first
# one found is taken off.
/^ *- spare_[a-z0-9_]*_low .*+ USE/b
/^ *- spare_[a-z0-9_]*_low /,/+ USE/b
/( spare_[a-z0-9_]* A[0-9]* )/{
    x
    /taken/{
        x
        b
    }
    s/^/taken/
    x
    s/ ( spare_[a-z0-9_]* A[0-9]* )//
}
