# Joins input B of the spare NAND2 spare_cluster_5_nand_1 to the net of the
# reg_ack port, which a port buffer drives.
/^ *NAND2x1_ASAP7_75t_R spare_cluster_5_nand_1 (/,/;$/s/\.B(spare_cluster_5_tie_net)/.B(reg_ack)/
