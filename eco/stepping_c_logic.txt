# Stepping C logical patch
#
# Each line names a stepping B net that the patch taps, a gate of the patch, a new flip-flop,
# or a stepping B pin that the patch drives. Gate inputs are taps, earlier gates or flip-flops,
# or the constants 0 and 1. Kinds are the spare kinds of the cluster mix.

# Taps on stepping B
tap read_request       u_seq.pilot_read_q     pilot read request of the issue register
tap product_phase_n    _20519_                phase is not the product phase
tap channel_zero       _20469_                channel register is 0
tap read_idle          _44474_                no pilot read is taken this cycle
tap pilot_write        net9225                pilot write valid, buffer tree of u_input.pilot_wr_valid
tap status_write       _44551_                register write to the status address
tap data_bit4          net8666                packet data bit 4, buffer tree of u_input.word[4]
tap status_address     net12398               packet address is the status address, buffered
tap register_read_n    net1993                no register read this cycle
tap response_bit4      _03611_                next state of resp_data[4] in stepping B
tap reset_sequencer    net6460                core reset tree, beside the sequencer
tap reset_status       net6576                core reset tree, beside the status flags

# Pilot read window
gate request_or_product  mux2   S=product_phase_n A0=1 A1=read_request
gate window_keep_n       oai21  A1=channel_zero A2=request_or_product B1=window
gate window_next         nand2  A=read_idle B=window_keep_n
flop window              D=window_next RESET_B=reset_sequencer

# Set term, carried to the status flags
gate mixed_set_n         aoi21  A1=pilot_write A2=window_next B1=0
gate mixed_set           inv    A=mixed_set_n
gate mixed_set_n_1       inv    A=mixed_set

# Sticky flag with its clear
gate mixed_clear_n       nand2  A=status_write B=data_bit4
gate mixed_keep_n        nand2  A=mixed B=mixed_clear_n
gate mixed_next          oai21  A1=mixed_set_n_1 A2=0 B1=mixed_keep_n
flop mixed               D=mixed_next RESET_B=reset_status
gate mixed_n             inv    A=mixed

# Status read of bit 4, the flag carried to the response register
gate mixed_far           inv    A=mixed_n
gate mixed_read_n        nand2  A=status_address B=mixed_far
gate response_bit4_n     inv    A=response_bit4
gate response_bit4_next  oai21  A1=register_read_n A2=mixed_read_n B1=response_bit4_n
drive u_input.resp_data[4]_reg D response_bit4_next
