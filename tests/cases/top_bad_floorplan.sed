s/^\(    - u_bank1 tce_bank + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
s/^\(    - u_bank3 tce_bank + FIXED ( \)[0-9]*/\1150000/
/^    - req0_valid + NET req0_valid /,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 228900 150000 ) N ;/
