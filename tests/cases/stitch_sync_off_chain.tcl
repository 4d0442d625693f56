# A second stage that is on no chain cannot be reached by its first stage's scan output
set chains {{a1 s0 a2}}
set pairs {{s0 s1}}
set error_expected "*s1 is on no scan chain*"
