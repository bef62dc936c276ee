# Layout settings of the 1.2 GHz low-power layout that differ from the grade's, by stage

# Placement: ECO 2 left the spare groups beside the register block short of inverters and NOR2
# gates, so each of them gets two more of both
export SPARE_CSR_EXTRA = inv2 INVx1_ASAP7_75t_R inv3 INVx1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nor3 NOR2x1_ASAP7_75t_R
