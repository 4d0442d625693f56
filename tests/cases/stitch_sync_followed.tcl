# Two synchronizers: one first stage followed by another flop on its chain, and one second stage that starts a chain
set chains {{a1 p0 a2 p1 a3} {q1 b1 q0 b2}}
set pairs {{p0 p1} {q0 q1}}
set expected {{a1 a2 p0 p1 a3} {q0 q1 b1 b2}}
