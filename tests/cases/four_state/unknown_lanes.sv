// port 1 drives its four data lanes unknown in every beat of its words
`define UNKNOWN_LANES_PORT 1
