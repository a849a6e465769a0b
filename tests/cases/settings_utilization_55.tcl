# A settings file that sizes the core at 55% utilization.
set utilization 0.55
