# Stages that feed each other in a loop have no last stage to stand before
set chains {{a1 l0 a2 l1}}
set pairs {{l0 l1} {l1 l0}}
set error_expected "*loop*"
