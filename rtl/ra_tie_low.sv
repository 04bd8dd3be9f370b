// Kit tie-low cell, kept as an instance that the scan flow can replace.
module ra_tie_low (
    output logic low
);

    sg13g2_tielo u_tie (
        .L_LO (low)
    );

endmodule
