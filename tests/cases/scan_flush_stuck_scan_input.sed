# The scan input of u_deskew/aligned is tied low, which breaks the chain that holds it.
/\\u_deskew\/aligned\$_DFFE_PP0P_ /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
