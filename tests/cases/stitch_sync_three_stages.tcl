# A three-flop synchronizer whose stages lie on three chains, the middle stage first on its chain
set chains {{t2 a1} {b1 t0 b2} {c1 c2 t1}}
set pairs {{t1 t2} {t0 t1}}
set expected {{t0 t1 t2 a1} {b1 b2} {c1 c2}}
