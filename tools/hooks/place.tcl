# Repairs keep the buffer behind each input and in front of each output, and may
# still size it; without this, setup repair at placement took out the buffers
# of w_tvalid (engine) and job_code_count[42] (slice).
set_opt_config -keep_port_buffers 1
