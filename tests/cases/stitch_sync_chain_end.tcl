# A synchronizer's first stage ends a chain, before its scan output, and its second stage stands on another chain
set chains {{a1 a2 s0} {b1 s1 b2 b3}}
set pairs {{s0 s1}}
set expected {{a1 a2} {b1 s0 s1 b2 b3}}
