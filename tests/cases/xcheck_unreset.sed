# llr_tvalid left out of the core reset
/^ *llr_tvalid <= 1'b0;$/d
