# The fill section taken out, as from a GDS that was never filled
/^FILLS /,/^END FILLS/d
