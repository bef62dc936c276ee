# Bad input for scripts/netlist_matches_def.py: the first synthesized cell of the DEF renamed,
# so the netlist no longer holds the layout's cells
0,/^    - _[0-9][0-9]*_ /s/^    - _\([0-9][0-9]*\)_ /    - renamed_\1_ /
