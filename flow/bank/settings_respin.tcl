# the respin keeps the base's spare cells, so it takes the base's settings whole
source flow/bank/settings_spare.tcl
