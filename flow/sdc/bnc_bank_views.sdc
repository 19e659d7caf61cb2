set ::bnc_views 1
source flow/sdc/bnc_bank.sdc
