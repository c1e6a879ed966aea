// Behavioural model of the kit's clock buffer for the project's own simulations
module BUFx4_ASAP7_75t_R (input logic A, output logic Y); assign Y = A; endmodule
