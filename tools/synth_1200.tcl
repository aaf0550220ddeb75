# CELL CHOICE
# The mapper takes these cells with one net on two of their inputs, to get a
# smaller function that the library lacks, and sign-off times such inputs as
# if they switched one at a time. Barred here, the functions are built from
# other cells. The layout flow bars the same kinds.
set_dont_use {AO32x* AO33x* AO221x* AO222x* AO322x* AO331x* AO332x* AOI221x* OA33x* OA222x* OA331x* OA332x*}

# SLVT
# The grade's clock needs more of the fastest flavour than release 1.0, so its
# price is lowered from 0.3.
set_layout_estimate -figures {leak_price 0.1}
