# ==============================================================================
# reset_x_hrsp_valid_unreset.sed  Host response valid left without reset
# ==============================================================================

# Run on a copy of rtl/wcb_rsp_merge.v. The host response valid register then
# holds its unknown start value while hrsp_ready is low in reset, so the reset
# check must report hrsp_valid.
/out_valid <= 1'b0;/d
