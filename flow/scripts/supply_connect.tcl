# Connect the supply pins of every instance that the stage added (buffers,
# resized cells) to VDD and VSS, by the rules that the power grid stage
# stored in the database, so that each saved database has no open supply pin.
global_connect
