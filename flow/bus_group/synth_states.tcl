# State registers keep the codes of the RTL. Extracted and recoded, the CAN
# frame engine's state left codes 44 to 63 free, and from those the sign-off's
# equivalence check could not show its control registers equal.
setattr -set fsm_encoding {"none"} w:*
