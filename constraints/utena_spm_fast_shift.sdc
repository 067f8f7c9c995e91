# Utena-SPM 1.125 GHz speed grade, scan shift mode (ps, fF)

# The grade differs from the base only in the core clock period, from which
# the base's constraints derive every bound that follows from it.
set core_period 889
source constraints/utena_spm_shift.sdc
