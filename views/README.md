# Committed views

The LEF, Liberty (slow, typical and fast) and SDC (func and shift) of RAY and the BANK, as the flow
and `make handoff` build them: the base revision's in views/vhm_bank and views/vhm_ray, made by
`make handoff-commit-views`, and revision 2's in views/rev2/, made by `make handoff-commit-views-eco`
from the ECO databases. They are generated and must not be edited. Sign-off's rebuilt check holds
the LEF, the Liberty and the func SDC to the ones the flow just built (signoff/vhm_bank.toml and
signoff/vhm_ray.toml for the base, signoff/vhm_bank_eco.toml and signoff/vhm_ray_eco.toml for
revision 2); the shift SDC, which only `make handoff` writes, is not checked there.
