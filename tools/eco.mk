# The layout tool's own setting for the functional ECO's repairs, kept out of tools.mk so that the frozen
# stages' stamps stay as they are. 1 % of the period is priced at 20 % of area, in place of the default 1.2 %,
# since the ECO's new logic is a few percent of the area and the default stopped setup repair 0.13 to 0.19 ns
# short with the core a third free (RSZ-9933).
export LAYOUT_ECO_REPAIR_SETTING := set_opt_config -area_per_period 20
