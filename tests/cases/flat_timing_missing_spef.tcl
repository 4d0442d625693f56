# Bank parasitics from a run that never finished

set bank_spef build/flat_timing/cases/unfinished/final_$corner.spef
