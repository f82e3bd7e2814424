# Codec partition, function mode

set mode func
source constraints/fmx_fec.sdc
