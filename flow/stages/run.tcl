# Run the stage named by STAGE, read whole before it starts, so that an edit
# of the stage's file cannot change a run in progress
source flow/stages/$::env(STAGE).tcl
