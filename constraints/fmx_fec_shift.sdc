# Codec partition, scan shift

set mode shift
source constraints/fmx_fec.sdc
