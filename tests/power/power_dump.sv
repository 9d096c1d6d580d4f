// -----------------------------------------------------------------------------
// power_dump.sv    Toggle counts of the design for power
// -----------------------------------------------------------------------------

// Bound into the testbench so that the locked bench stays as it is. The
// dump covers the whole run, reset and set-up included, because the power
// check averages over the same span.
module power_dump;
    string file_name;

    initial begin
        if (!$value$plusargs("saif=%s", file_name))
            file_name = "workload.saif";
        $dumpfile(file_name);
        $dumpvars(0, itacare_tb.dut);
    end
endmodule

bind itacare_tb power_dump u_power_dump ();
