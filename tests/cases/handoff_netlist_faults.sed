# The stream-in port buffer of lane 0 at another drive strength.
s/^ BUFx2_ASAP7_75t_R port_buffer7807 (/ BUFx3_ASAP7_75t_R port_buffer7807 (/
# The two ring output inverters swap their inputs.
s/^ INVx1_ASAP7_75t_R rebuffer1789 (\.A(_000001_),$/ INVx1_ASAP7_75t_R rebuffer1789 (.A(_000002_),/
s/^ INVx1_ASAP7_75t_R _070371_ (\.A(_000002_),$/ INVx1_ASAP7_75t_R _070371_ (.A(_000001_),/
