s/\.ce_in([^)]*)/.ce_in(1'b1)/
