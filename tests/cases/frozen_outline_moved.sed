s/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 1\1 /
/^    - op_valid + NET op_valid /,/FIXED/s/+ FIXED ( \([0-9]*\) \([0-9]*\) )/+ FIXED ( \1 1\2 )/
/^    - req0_valid + NET req0_valid /,/FIXED/s/+ FIXED ( \([0-9]*\) \([0-9]*\) )/+ FIXED ( 1\1 \2 )/
