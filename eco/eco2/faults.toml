# Faults planted in the patched copy of the sources, each of which must be
# caught. The top bench cannot count to 2^32 in its short runs, so the wrap
# faults are caught by the skips_wrapped unit test (make wrap-unit), which
# deposits SKIPS just below the wrap. The build step remakes the copy first,
# so that the edit lands on the patched file.

[[fault]]
name = "wrap_never_set"
build = '''make eco2-src && sed -i -e "s/wire skip_carry = skip_sum\[32\];/wire skip_carry = 1'b0;/" build/eco2/src/rtl/mf_top_status.v'''
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_set_at_all_ones"
build = '''make eco2-src && sed -i -e "s/wire skip_carry = skip_sum\[32\];/wire skip_carry = (skip_sum[31:0] == 32'hffff_ffff) \&\& (lookups_lost != 2'd0);/" build/eco2/src/rtl/mf_top_status.v'''
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_set_by_reset_bit31"
build = '''make eco2-src && sed -i -e "s/wire skip_carry = skip_sum\[32\];/wire skip_carry = skip_count[31] \& !(rst_n \& skip_sum[31]);/" -e "s/^      skips_wrapped <= 1'b0;/      skips_wrapped <= skip_carry;/" build/eco2/src/rtl/mf_top_status.v'''
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_clear_wins"
build = '''make eco2-src && sed -i -e "s/if (skip_carry)/if (skip_carry \&\& !wrap_clear_now)/" build/eco2/src/rtl/mf_top_status.v'''
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_clear_bit"
build = '''make eco2-src && sed -i -e "s/s_axil_wdata\[3\];/s_axil_wdata[2];/" build/eco2/src/rtl/mf_axil_regs.v'''
command = "make wrap-unit"
says = "FAIL wrap unit"

# The top bench reads ID in most runs
[[fault]]
name = "id_revision_2"
build = '''make eco2-src && sed -i -e "s/32'h4D46_0003/32'h4D46_0002/" build/eco2/src/rtl/mf_axil_regs.v'''
fails = "bench"

# The release 2.1 draw's survivor 13 (tb/survivors.rst): the W1C of bit 3
# decoded at index 3, which the top bench cannot see because it never sets
# the bit
[[fault]]
name = "wrap_clear_index"
build = '''make eco2-src && sed -i -e "s/wrap_clear <= write_accept \& (write_index == STATUS_INDEX)/wrap_clear <= write_accept \& (write_index == 10'd3)/" build/eco2/src/rtl/mf_axil_regs.v'''
command = "make wrap-unit"
says = "FAIL wrap unit"
