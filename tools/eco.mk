# The layout tool's own settings for the repair rounds after the functional ECO's routing, kept out of tools.mk
# so that the frozen stages' stamps stay as they are. 1 % of the period is priced at 20 % of area, in place of
# the default 1.2 %, and the repairs run at high effort, since their default stopped 0.13 ns (base) and 0.5 ns
# (revision B) short with the core a third free (RSZ-9933). Given from the first repair instead, the setting
# had crowded revision B's global routes.
export LAYOUT_ECO_ROUND_SETTING := set_opt_config -area_per_period 20 -effort high
