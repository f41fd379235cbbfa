# the respin keeps the base's spare cells and chain balance, so it takes the base's settings whole
source flow/top/settings_spare.tcl
