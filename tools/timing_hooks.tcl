# Timer options of the own checks

# Time the inputs of a gate one by one. By default laypnr times inputs that
# carry one signal as switching together, and in the flat pair that gave the
# full adder u_pru._25136_ (A to CON) 13.8 ps more delay in u_upper than in
# u_lower, though both copies have the same arrival windows at its inputs.
# The gates that it picks follow the instance name: swapped, the delay moved
# with u_upper. With the option off that path reads 8.6 ps at SS at 625 ps
# in both copies.
proc time_inputs_apart {} {
    set_joint_inputs 0
}
