# Settings that ask for 60% utilization, where the database was sized for 46%
set target_utilization 0.60
