# Simulator for the project's own checks (scripts/own_checks.mk)

# Front end that takes the checks' generic options (tools/sim.sh)
SIM_RUN := tools/sim.sh
export SIM_RUN
