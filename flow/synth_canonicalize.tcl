# STATE REGISTERS
# Keep the RTL encoding of every state register. The lane phase has no reset,
# so a recoded copy starts in a code that no RTL value matches.
setattr -set fsm_encoding {"none"} */w:state */w:phase
