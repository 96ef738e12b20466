# State register encodings

# Keep every state register in its RTL encoding
setattr -set fsm_encoding {"none"} w:*
