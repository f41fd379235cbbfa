s/- u_bank1 tce_bank + FIXED ( 126576 159840 ) FN ;/- u_bank1 tce_bank + FIXED ( 126576 159840 ) N ;/
s/- u_bank3 tce_bank + FIXED ( 126576 10800 ) FN ;/- u_bank3 tce_bank + FIXED ( 140000 10800 ) FN ;/
/^    - req0_valid + NET req0_valid/,/FIXED/s/+ FIXED ( 76044 315750 ) N ;/+ FIXED ( 228900 150000 ) N ;/
