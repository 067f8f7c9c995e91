# Layout settings of utena_spm_fast, read after the base's

# Census
# Standard cells without taps, fill and spares
set cells_target 72000
