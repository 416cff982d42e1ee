# Written by flow/falcon_sbc/power.tcl from the grid of the top. Do not edit.
[power]
sources.VDD = [["M7", 3.360, 20.0], ["M7", 8.760, 20.0], ["M7", 14.160, 20.0], ["M7", 19.560, 20.0], ["M7", 24.960, 20.0], ["M7", 30.360, 20.0], ["M7", 35.760, 20.0], ["M7", 41.160, 20.0], ["M7", 46.560, 20.0], ["M7", 51.960, 20.0], ["M7", 57.360, 20.0], ["M7", 62.760, 20.0], ["M7", 68.160, 20.0], ["M7", 73.560, 20.0], ["M7", 78.960, 20.0], ["M7", 84.360, 20.0], ["M7", 89.760, 20.0], ["M7", 95.160, 20.0], ["M7", 100.560, 20.0], ["M7", 105.960, 20.0], ["M7", 111.360, 20.0], ["M7", 116.760, 20.0], ["M7", 122.160, 20.0], ["M7", 127.560, 20.0], ["M7", 132.960, 20.0], ["M7", 138.360, 20.0], ["M7", 143.760, 20.0], ["M7", 149.160, 20.0], ["M7", 154.560, 20.0], ["M7", 159.960, 20.0], ["M7", 165.360, 20.0], ["M7", 170.760, 20.0], ["M7", 176.160, 20.0], ["M7", 181.560, 20.0], ["M7", 186.960, 20.0], ["M7", 192.360, 20.0], ["M7", 197.760, 20.0], ["M7", 203.160, 20.0], ["M7", 208.560, 20.0], ["M7", 213.960, 20.0], ["M7", 219.360, 20.0], ["M7", 224.760, 20.0], ["M7", 230.160, 20.0], ["M7", 235.560, 20.0], ["M7", 240.960, 20.0], ["M7", 246.360, 20.0], ["M7", 251.760, 20.0], ["M7", 257.160, 20.0], ["M7", 262.560, 20.0], ["M7", 267.960, 20.0], ["M7", 273.360, 20.0], ["M7", 278.760, 20.0], ["M7", 284.160, 20.0], ["M7", 289.560, 20.0], ["M7", 294.960, 20.0], ["M7", 300.360, 20.0], ["M7", 305.760, 20.0], ["M7", 311.160, 20.0], ["M7", 316.560, 20.0], ["M7", 321.960, 20.0], ["M7", 327.360, 20.0], ["M7", 332.760, 20.0], ["M7", 338.160, 20.0], ["M7", 343.560, 20.0], ["M7", 348.960, 20.0], ["M7", 354.360, 20.0], ["M7", 359.760, 20.0], ["M7", 365.160, 20.0], ["M7", 370.560, 20.0], ["M7", 375.960, 20.0], ["M7", 381.360, 20.0], ["M7", 386.760, 20.0], ["M7", 392.160, 20.0], ["M7", 397.560, 20.0], ["M7", 402.960, 20.0], ["M7", 408.360, 20.0], ["M7", 413.760, 20.0], ["M7", 419.160, 20.0], ["M7", 424.560, 20.0], ["M7", 427.260, 20.0], ["M7", 429.960, 20.0], ["M7", 3.360, 60.0], ["M7", 8.760, 60.0], ["M7", 14.160, 60.0], ["M7", 19.560, 60.0], ["M7", 24.960, 60.0], ["M7", 30.360, 60.0], ["M7", 35.760, 60.0], ["M7", 41.160, 60.0], ["M7", 46.560, 60.0], ["M7", 51.960, 60.0], ["M7", 57.360, 60.0], ["M7", 62.760, 60.0], ["M7", 68.160, 60.0], ["M7", 73.560, 60.0], ["M7", 78.960, 60.0], ["M7", 84.360, 60.0], ["M7", 89.760, 60.0], ["M7", 95.160, 60.0], ["M7", 100.560, 60.0], ["M7", 105.960, 60.0], ["M7", 111.360, 60.0], ["M7", 116.760, 60.0], ["M7", 122.160, 60.0], ["M7", 127.560, 60.0], ["M7", 132.960, 60.0], ["M7", 138.360, 60.0], ["M7", 143.760, 60.0], ["M7", 149.160, 60.0], ["M7", 154.560, 60.0], ["M7", 159.960, 60.0], ["M7", 165.360, 60.0], ["M7", 170.760, 60.0], ["M7", 176.160, 60.0], ["M7", 181.560, 60.0], ["M7", 186.960, 60.0], ["M7", 192.360, 60.0], ["M7", 197.760, 60.0], ["M7", 203.160, 60.0], ["M7", 208.560, 60.0], ["M7", 213.960, 60.0], ["M7", 219.360, 60.0], ["M7", 224.760, 60.0], ["M7", 230.160, 60.0], ["M7", 235.560, 60.0], ["M7", 240.960, 60.0], ["M7", 246.360, 60.0], ["M7", 251.760, 60.0], ["M7", 257.160, 60.0], ["M7", 262.560, 60.0], ["M7", 267.960, 60.0], ["M7", 273.360, 60.0], ["M7", 278.760, 60.0], ["M7", 284.160, 60.0], ["M7", 289.560, 60.0], ["M7", 294.960, 60.0], ["M7", 300.360, 60.0], ["M7", 305.760, 60.0], ["M7", 311.160, 60.0], ["M7", 316.560, 60.0], ["M7", 321.960, 60.0], ["M7", 327.360, 60.0], ["M7", 332.760, 60.0], ["M7", 338.160, 60.0], ["M7", 343.560, 60.0], ["M7", 348.960, 60.0], ["M7", 354.360, 60.0], ["M7", 359.760, 60.0], ["M7", 365.160, 60.0], ["M7", 370.560, 60.0], ["M7", 375.960, 60.0], ["M7", 381.360, 60.0], ["M7", 386.760, 60.0], ["M7", 392.160, 60.0], ["M7", 397.560, 60.0], ["M7", 402.960, 60.0], ["M7", 408.360, 60.0], ["M7", 413.760, 60.0], ["M7", 419.160, 60.0], ["M7", 424.560, 60.0], ["M7", 427.260, 60.0], ["M7", 429.960, 60.0], ["M7", 3.360, 100.0], ["M7", 8.760, 100.0], ["M7", 14.160, 100.0], ["M7", 19.560, 100.0], ["M7", 24.960, 100.0], ["M7", 30.360, 100.0], ["M7", 35.760, 100.0], ["M7", 41.160, 100.0], ["M7", 46.560, 100.0], ["M7", 51.960, 100.0], ["M7", 57.360, 100.0], ["M7", 62.760, 100.0], ["M7", 68.160, 100.0], ["M7", 73.560, 100.0], ["M7", 78.960, 100.0], ["M7", 84.360, 100.0], ["M7", 89.760, 100.0], ["M7", 95.160, 100.0], ["M7", 100.560, 100.0], ["M7", 105.960, 100.0], ["M7", 111.360, 100.0], ["M7", 116.760, 100.0], ["M7", 122.160, 100.0], ["M7", 127.560, 100.0], ["M7", 132.960, 100.0], ["M7", 138.360, 100.0], ["M7", 143.760, 100.0], ["M7", 149.160, 100.0], ["M7", 154.560, 100.0], ["M7", 159.960, 100.0], ["M7", 165.360, 100.0], ["M7", 170.760, 100.0], ["M7", 176.160, 100.0], ["M7", 181.560, 100.0], ["M7", 186.960, 100.0], ["M7", 192.360, 100.0], ["M7", 197.760, 100.0], ["M7", 203.160, 100.0], ["M7", 208.560, 100.0], ["M7", 213.960, 100.0], ["M7", 219.360, 100.0], ["M7", 224.760, 100.0], ["M7", 230.160, 100.0], ["M7", 235.560, 100.0], ["M7", 240.960, 100.0], ["M7", 246.360, 100.0], ["M7", 251.760, 100.0], ["M7", 257.160, 100.0], ["M7", 262.560, 100.0], ["M7", 267.960, 100.0], ["M7", 273.360, 100.0], ["M7", 278.760, 100.0], ["M7", 284.160, 100.0], ["M7", 289.560, 100.0], ["M7", 294.960, 100.0], ["M7", 300.360, 100.0], ["M7", 305.760, 100.0], ["M7", 311.160, 100.0], ["M7", 316.560, 100.0], ["M7", 321.960, 100.0], ["M7", 327.360, 100.0], ["M7", 332.760, 100.0], ["M7", 338.160, 100.0], ["M7", 343.560, 100.0], ["M7", 348.960, 100.0], ["M7", 354.360, 100.0], ["M7", 359.760, 100.0], ["M7", 365.160, 100.0], ["M7", 370.560, 100.0], ["M7", 375.960, 100.0], ["M7", 381.360, 100.0], ["M7", 386.760, 100.0], ["M7", 392.160, 100.0], ["M7", 397.560, 100.0], ["M7", 402.960, 100.0], ["M7", 408.360, 100.0], ["M7", 413.760, 100.0], ["M7", 419.160, 100.0], ["M7", 424.560, 100.0], ["M7", 427.260, 100.0], ["M7", 429.960, 100.0], ["M7", 3.360, 140.0], ["M7", 8.760, 140.0], ["M7", 14.160, 140.0], ["M7", 19.560, 140.0], ["M7", 24.960, 140.0], ["M7", 30.360, 140.0], ["M7", 35.760, 140.0], ["M7", 41.160, 140.0], ["M7", 46.560, 140.0], ["M7", 51.960, 140.0], ["M7", 57.360, 140.0], ["M7", 62.760, 140.0], ["M7", 68.160, 140.0], ["M7", 73.560, 140.0], ["M7", 78.960, 140.0], ["M7", 84.360, 140.0], ["M7", 89.760, 140.0], ["M7", 95.160, 140.0], ["M7", 100.560, 140.0], ["M7", 105.960, 140.0], ["M7", 111.360, 140.0], ["M7", 116.760, 140.0], ["M7", 122.160, 140.0], ["M7", 127.560, 140.0], ["M7", 132.960, 140.0], ["M7", 138.360, 140.0], ["M7", 143.760, 140.0], ["M7", 149.160, 140.0], ["M7", 154.560, 140.0], ["M7", 159.960, 140.0], ["M7", 165.360, 140.0], ["M7", 170.760, 140.0], ["M7", 176.160, 140.0], ["M7", 181.560, 140.0], ["M7", 186.960, 140.0], ["M7", 192.360, 140.0], ["M7", 197.760, 140.0], ["M7", 203.160, 140.0], ["M7", 208.560, 140.0], ["M7", 213.960, 140.0], ["M7", 219.360, 140.0], ["M7", 224.760, 140.0], ["M7", 230.160, 140.0], ["M7", 235.560, 140.0], ["M7", 240.960, 140.0], ["M7", 246.360, 140.0], ["M7", 251.760, 140.0], ["M7", 257.160, 140.0], ["M7", 262.560, 140.0], ["M7", 267.960, 140.0], ["M7", 273.360, 140.0], ["M7", 278.760, 140.0], ["M7", 284.160, 140.0], ["M7", 289.560, 140.0], ["M7", 294.960, 140.0], ["M7", 300.360, 140.0], ["M7", 305.760, 140.0], ["M7", 311.160, 140.0], ["M7", 316.560, 140.0], ["M7", 321.960, 140.0], ["M7", 327.360, 140.0], ["M7", 332.760, 140.0], ["M7", 338.160, 140.0], ["M7", 343.560, 140.0], ["M7", 348.960, 140.0], ["M7", 354.360, 140.0], ["M7", 359.760, 140.0], ["M7", 365.160, 140.0], ["M7", 370.560, 140.0], ["M7", 375.960, 140.0], ["M7", 381.360, 140.0], ["M7", 386.760, 140.0], ["M7", 392.160, 140.0], ["M7", 397.560, 140.0], ["M7", 402.960, 140.0], ["M7", 408.360, 140.0], ["M7", 413.760, 140.0], ["M7", 419.160, 140.0], ["M7", 424.560, 140.0], ["M7", 427.260, 140.0], ["M7", 429.960, 140.0], ["M7", 3.360, 180.0], ["M7", 8.760, 180.0], ["M7", 14.160, 180.0], ["M7", 19.560, 180.0], ["M7", 24.960, 180.0], ["M7", 30.360, 180.0], ["M7", 35.760, 180.0], ["M7", 41.160, 180.0], ["M7", 46.560, 180.0], ["M7", 51.960, 180.0], ["M7", 57.360, 180.0], ["M7", 62.760, 180.0], ["M7", 68.160, 180.0], ["M7", 73.560, 180.0], ["M7", 78.960, 180.0], ["M7", 84.360, 180.0], ["M7", 89.760, 180.0], ["M7", 95.160, 180.0], ["M7", 100.560, 180.0], ["M7", 105.960, 180.0], ["M7", 111.360, 180.0], ["M7", 116.760, 180.0], ["M7", 122.160, 180.0], ["M7", 127.560, 180.0], ["M7", 132.960, 180.0], ["M7", 138.360, 180.0], ["M7", 143.760, 180.0], ["M7", 149.160, 180.0], ["M7", 154.560, 180.0], ["M7", 159.960, 180.0], ["M7", 165.360, 180.0], ["M7", 170.760, 180.0], ["M7", 176.160, 180.0], ["M7", 181.560, 180.0], ["M7", 186.960, 180.0], ["M7", 192.360, 180.0], ["M7", 197.760, 180.0], ["M7", 203.160, 180.0], ["M7", 208.560, 180.0], ["M7", 213.960, 180.0], ["M7", 219.360, 180.0], ["M7", 224.760, 180.0], ["M7", 230.160, 180.0], ["M7", 235.560, 180.0], ["M7", 240.960, 180.0], ["M7", 246.360, 180.0], ["M7", 251.760, 180.0], ["M7", 257.160, 180.0], ["M7", 262.560, 180.0], ["M7", 267.960, 180.0], ["M7", 273.360, 180.0], ["M7", 278.760, 180.0], ["M7", 284.160, 180.0], ["M7", 289.560, 180.0], ["M7", 294.960, 180.0], ["M7", 300.360, 180.0], ["M7", 305.760, 180.0], ["M7", 311.160, 180.0], ["M7", 316.560, 180.0], ["M7", 321.960, 180.0], ["M7", 327.360, 180.0], ["M7", 332.760, 180.0], ["M7", 338.160, 180.0], ["M7", 343.560, 180.0], ["M7", 348.960, 180.0], ["M7", 354.360, 180.0], ["M7", 359.760, 180.0], ["M7", 365.160, 180.0], ["M7", 370.560, 180.0], ["M7", 375.960, 180.0], ["M7", 381.360, 180.0], ["M7", 386.760, 180.0], ["M7", 392.160, 180.0], ["M7", 397.560, 180.0], ["M7", 402.960, 180.0], ["M7", 408.360, 180.0], ["M7", 413.760, 180.0], ["M7", 419.160, 180.0], ["M7", 424.560, 180.0], ["M7", 427.260, 180.0], ["M7", 429.960, 180.0], ["M7", 3.360, 220.0], ["M7", 8.760, 220.0], ["M7", 14.160, 220.0], ["M7", 19.560, 220.0], ["M7", 24.960, 220.0], ["M7", 30.360, 220.0], ["M7", 35.760, 220.0], ["M7", 41.160, 220.0], ["M7", 46.560, 220.0], ["M7", 51.960, 220.0], ["M7", 57.360, 220.0], ["M7", 62.760, 220.0], ["M7", 68.160, 220.0], ["M7", 73.560, 220.0], ["M7", 78.960, 220.0], ["M7", 84.360, 220.0], ["M7", 89.760, 220.0], ["M7", 95.160, 220.0], ["M7", 100.560, 220.0], ["M7", 105.960, 220.0], ["M7", 111.360, 220.0], ["M7", 116.760, 220.0], ["M7", 122.160, 220.0], ["M7", 127.560, 220.0], ["M7", 132.960, 220.0], ["M7", 138.360, 220.0], ["M7", 143.760, 220.0], ["M7", 149.160, 220.0], ["M7", 154.560, 220.0], ["M7", 159.960, 220.0], ["M7", 165.360, 220.0], ["M7", 170.760, 220.0], ["M7", 176.160, 220.0], ["M7", 181.560, 220.0], ["M7", 186.960, 220.0], ["M7", 192.360, 220.0], ["M7", 197.760, 220.0], ["M7", 203.160, 220.0], ["M7", 208.560, 220.0], ["M7", 213.960, 220.0], ["M7", 219.360, 220.0], ["M7", 224.760, 220.0], ["M7", 230.160, 220.0], ["M7", 235.560, 220.0], ["M7", 240.960, 220.0], ["M7", 246.360, 220.0], ["M7", 251.760, 220.0], ["M7", 257.160, 220.0], ["M7", 262.560, 220.0], ["M7", 267.960, 220.0], ["M7", 273.360, 220.0], ["M7", 278.760, 220.0], ["M7", 284.160, 220.0], ["M7", 289.560, 220.0], ["M7", 294.960, 220.0], ["M7", 300.360, 220.0], ["M7", 305.760, 220.0], ["M7", 311.160, 220.0], ["M7", 316.560, 220.0], ["M7", 321.960, 220.0], ["M7", 327.360, 220.0], ["M7", 332.760, 220.0], ["M7", 338.160, 220.0], ["M7", 343.560, 220.0], ["M7", 348.960, 220.0], ["M7", 354.360, 220.0], ["M7", 359.760, 220.0], ["M7", 365.160, 220.0], ["M7", 370.560, 220.0], ["M7", 375.960, 220.0], ["M7", 381.360, 220.0], ["M7", 386.760, 220.0], ["M7", 392.160, 220.0], ["M7", 397.560, 220.0], ["M7", 402.960, 220.0], ["M7", 408.360, 220.0], ["M7", 413.760, 220.0], ["M7", 419.160, 220.0], ["M7", 424.560, 220.0], ["M7", 427.260, 220.0], ["M7", 429.960, 220.0], ["M7", 3.360, 260.0], ["M7", 8.760, 260.0], ["M7", 14.160, 260.0], ["M7", 19.560, 260.0], ["M7", 24.960, 260.0], ["M7", 30.360, 260.0], ["M7", 35.760, 260.0], ["M7", 41.160, 260.0], ["M7", 46.560, 260.0], ["M7", 51.960, 260.0], ["M7", 57.360, 260.0], ["M7", 62.760, 260.0], ["M7", 68.160, 260.0], ["M7", 73.560, 260.0], ["M7", 78.960, 260.0], ["M7", 84.360, 260.0], ["M7", 89.760, 260.0], ["M7", 95.160, 260.0], ["M7", 100.560, 260.0], ["M7", 105.960, 260.0], ["M7", 111.360, 260.0], ["M7", 116.760, 260.0], ["M7", 122.160, 260.0], ["M7", 127.560, 260.0], ["M7", 132.960, 260.0], ["M7", 138.360, 260.0], ["M7", 143.760, 260.0], ["M7", 149.160, 260.0], ["M7", 154.560, 260.0], ["M7", 159.960, 260.0], ["M7", 165.360, 260.0], ["M7", 170.760, 260.0], ["M7", 176.160, 260.0], ["M7", 181.560, 260.0], ["M7", 186.960, 260.0], ["M7", 192.360, 260.0], ["M7", 197.760, 260.0], ["M7", 203.160, 260.0], ["M7", 208.560, 260.0], ["M7", 213.960, 260.0], ["M7", 219.360, 260.0], ["M7", 224.760, 260.0], ["M7", 230.160, 260.0], ["M7", 235.560, 260.0], ["M7", 240.960, 260.0], ["M7", 246.360, 260.0], ["M7", 251.760, 260.0], ["M7", 257.160, 260.0], ["M7", 262.560, 260.0], ["M7", 267.960, 260.0], ["M7", 273.360, 260.0], ["M7", 278.760, 260.0], ["M7", 284.160, 260.0], ["M7", 289.560, 260.0], ["M7", 294.960, 260.0], ["M7", 300.360, 260.0], ["M7", 305.760, 260.0], ["M7", 311.160, 260.0], ["M7", 316.560, 260.0], ["M7", 321.960, 260.0], ["M7", 327.360, 260.0], ["M7", 332.760, 260.0], ["M7", 338.160, 260.0], ["M7", 343.560, 260.0], ["M7", 348.960, 260.0], ["M7", 354.360, 260.0], ["M7", 359.760, 260.0], ["M7", 365.160, 260.0], ["M7", 370.560, 260.0], ["M7", 375.960, 260.0], ["M7", 381.360, 260.0], ["M7", 386.760, 260.0], ["M7", 392.160, 260.0], ["M7", 397.560, 260.0], ["M7", 402.960, 260.0], ["M7", 408.360, 260.0], ["M7", 413.760, 260.0], ["M7", 419.160, 260.0], ["M7", 424.560, 260.0], ["M7", 427.260, 260.0], ["M7", 429.960, 260.0], ["M7", 3.360, 300.0], ["M7", 8.760, 300.0], ["M7", 14.160, 300.0], ["M7", 19.560, 300.0], ["M7", 24.960, 300.0], ["M7", 30.360, 300.0], ["M7", 35.760, 300.0], ["M7", 41.160, 300.0], ["M7", 46.560, 300.0], ["M7", 51.960, 300.0], ["M7", 57.360, 300.0], ["M7", 62.760, 300.0], ["M7", 68.160, 300.0], ["M7", 73.560, 300.0], ["M7", 78.960, 300.0], ["M7", 84.360, 300.0], ["M7", 89.760, 300.0], ["M7", 95.160, 300.0], ["M7", 100.560, 300.0], ["M7", 105.960, 300.0], ["M7", 111.360, 300.0], ["M7", 116.760, 300.0], ["M7", 122.160, 300.0], ["M7", 127.560, 300.0], ["M7", 132.960, 300.0], ["M7", 138.360, 300.0], ["M7", 143.760, 300.0], ["M7", 149.160, 300.0], ["M7", 154.560, 300.0], ["M7", 159.960, 300.0], ["M7", 165.360, 300.0], ["M7", 170.760, 300.0], ["M7", 176.160, 300.0], ["M7", 181.560, 300.0], ["M7", 186.960, 300.0], ["M7", 192.360, 300.0], ["M7", 197.760, 300.0], ["M7", 203.160, 300.0], ["M7", 208.560, 300.0], ["M7", 213.960, 300.0], ["M7", 219.360, 300.0], ["M7", 224.760, 300.0], ["M7", 230.160, 300.0], ["M7", 235.560, 300.0], ["M7", 240.960, 300.0], ["M7", 246.360, 300.0], ["M7", 251.760, 300.0], ["M7", 257.160, 300.0], ["M7", 262.560, 300.0], ["M7", 267.960, 300.0], ["M7", 273.360, 300.0], ["M7", 278.760, 300.0], ["M7", 284.160, 300.0], ["M7", 289.560, 300.0], ["M7", 294.960, 300.0], ["M7", 300.360, 300.0], ["M7", 305.760, 300.0], ["M7", 311.160, 300.0], ["M7", 316.560, 300.0], ["M7", 321.960, 300.0], ["M7", 327.360, 300.0], ["M7", 332.760, 300.0], ["M7", 338.160, 300.0], ["M7", 343.560, 300.0], ["M7", 348.960, 300.0], ["M7", 354.360, 300.0], ["M7", 359.760, 300.0], ["M7", 365.160, 300.0], ["M7", 370.560, 300.0], ["M7", 375.960, 300.0], ["M7", 381.360, 300.0], ["M7", 386.760, 300.0], ["M7", 392.160, 300.0], ["M7", 397.560, 300.0], ["M7", 402.960, 300.0], ["M7", 408.360, 300.0], ["M7", 413.760, 300.0], ["M7", 419.160, 300.0], ["M7", 424.560, 300.0], ["M7", 427.260, 300.0], ["M7", 429.960, 300.0], ["M7", 3.360, 340.0], ["M7", 8.760, 340.0], ["M7", 14.160, 340.0], ["M7", 19.560, 340.0], ["M7", 24.960, 340.0], ["M7", 30.360, 340.0], ["M7", 35.760, 340.0], ["M7", 41.160, 340.0], ["M7", 46.560, 340.0], ["M7", 51.960, 340.0], ["M7", 57.360, 340.0], ["M7", 62.760, 340.0], ["M7", 68.160, 340.0], ["M7", 73.560, 340.0], ["M7", 78.960, 340.0], ["M7", 84.360, 340.0], ["M7", 89.760, 340.0], ["M7", 95.160, 340.0], ["M7", 100.560, 340.0], ["M7", 105.960, 340.0], ["M7", 111.360, 340.0], ["M7", 116.760, 340.0], ["M7", 122.160, 340.0], ["M7", 127.560, 340.0], ["M7", 132.960, 340.0], ["M7", 138.360, 340.0], ["M7", 143.760, 340.0], ["M7", 149.160, 340.0], ["M7", 154.560, 340.0], ["M7", 159.960, 340.0], ["M7", 165.360, 340.0], ["M7", 170.760, 340.0], ["M7", 176.160, 340.0], ["M7", 181.560, 340.0], ["M7", 186.960, 340.0], ["M7", 192.360, 340.0], ["M7", 197.760, 340.0], ["M7", 203.160, 340.0], ["M7", 208.560, 340.0], ["M7", 213.960, 340.0], ["M7", 219.360, 340.0], ["M7", 224.760, 340.0], ["M7", 230.160, 340.0], ["M7", 235.560, 340.0], ["M7", 240.960, 340.0], ["M7", 246.360, 340.0], ["M7", 251.760, 340.0], ["M7", 257.160, 340.0], ["M7", 262.560, 340.0], ["M7", 267.960, 340.0], ["M7", 273.360, 340.0], ["M7", 278.760, 340.0], ["M7", 284.160, 340.0], ["M7", 289.560, 340.0], ["M7", 294.960, 340.0], ["M7", 300.360, 340.0], ["M7", 305.760, 340.0], ["M7", 311.160, 340.0], ["M7", 316.560, 340.0], ["M7", 321.960, 340.0], ["M7", 327.360, 340.0], ["M7", 332.760, 340.0], ["M7", 338.160, 340.0], ["M7", 343.560, 340.0], ["M7", 348.960, 340.0], ["M7", 354.360, 340.0], ["M7", 359.760, 340.0], ["M7", 365.160, 340.0], ["M7", 370.560, 340.0], ["M7", 375.960, 340.0], ["M7", 381.360, 340.0], ["M7", 386.760, 340.0], ["M7", 392.160, 340.0], ["M7", 397.560, 340.0], ["M7", 402.960, 340.0], ["M7", 408.360, 340.0], ["M7", 413.760, 340.0], ["M7", 419.160, 340.0], ["M7", 424.560, 340.0], ["M7", 427.260, 340.0], ["M7", 429.960, 340.0], ["M7", 3.360, 380.0], ["M7", 8.760, 380.0], ["M7", 14.160, 380.0], ["M7", 19.560, 380.0], ["M7", 24.960, 380.0], ["M7", 30.360, 380.0], ["M7", 35.760, 380.0], ["M7", 41.160, 380.0], ["M7", 46.560, 380.0], ["M7", 51.960, 380.0], ["M7", 57.360, 380.0], ["M7", 62.760, 380.0], ["M7", 68.160, 380.0], ["M7", 73.560, 380.0], ["M7", 78.960, 380.0], ["M7", 84.360, 380.0], ["M7", 89.760, 380.0], ["M7", 95.160, 380.0], ["M7", 100.560, 380.0], ["M7", 105.960, 380.0], ["M7", 111.360, 380.0], ["M7", 116.760, 380.0], ["M7", 122.160, 380.0], ["M7", 127.560, 380.0], ["M7", 132.960, 380.0], ["M7", 138.360, 380.0], ["M7", 143.760, 380.0], ["M7", 149.160, 380.0], ["M7", 154.560, 380.0], ["M7", 159.960, 380.0], ["M7", 165.360, 380.0], ["M7", 170.760, 380.0], ["M7", 176.160, 380.0], ["M7", 181.560, 380.0], ["M7", 186.960, 380.0], ["M7", 192.360, 380.0], ["M7", 197.760, 380.0], ["M7", 203.160, 380.0], ["M7", 208.560, 380.0], ["M7", 213.960, 380.0], ["M7", 219.360, 380.0], ["M7", 224.760, 380.0], ["M7", 230.160, 380.0], ["M7", 235.560, 380.0], ["M7", 240.960, 380.0], ["M7", 246.360, 380.0], ["M7", 251.760, 380.0], ["M7", 257.160, 380.0], ["M7", 262.560, 380.0], ["M7", 267.960, 380.0], ["M7", 273.360, 380.0], ["M7", 278.760, 380.0], ["M7", 284.160, 380.0], ["M7", 289.560, 380.0], ["M7", 294.960, 380.0], ["M7", 300.360, 380.0], ["M7", 305.760, 380.0], ["M7", 311.160, 380.0], ["M7", 316.560, 380.0], ["M7", 321.960, 380.0], ["M7", 327.360, 380.0], ["M7", 332.760, 380.0], ["M7", 338.160, 380.0], ["M7", 343.560, 380.0], ["M7", 348.960, 380.0], ["M7", 354.360, 380.0], ["M7", 359.760, 380.0], ["M7", 365.160, 380.0], ["M7", 370.560, 380.0], ["M7", 375.960, 380.0], ["M7", 381.360, 380.0], ["M7", 386.760, 380.0], ["M7", 392.160, 380.0], ["M7", 397.560, 380.0], ["M7", 402.960, 380.0], ["M7", 408.360, 380.0], ["M7", 413.760, 380.0], ["M7", 419.160, 380.0], ["M7", 424.560, 380.0], ["M7", 427.260, 380.0], ["M7", 429.960, 380.0], ["M7", 3.360, 420.0], ["M7", 8.760, 420.0], ["M7", 14.160, 420.0], ["M7", 19.560, 420.0], ["M7", 24.960, 420.0], ["M7", 30.360, 420.0], ["M7", 35.760, 420.0], ["M7", 41.160, 420.0], ["M7", 46.560, 420.0], ["M7", 51.960, 420.0], ["M7", 57.360, 420.0], ["M7", 62.760, 420.0], ["M7", 68.160, 420.0], ["M7", 73.560, 420.0], ["M7", 78.960, 420.0], ["M7", 84.360, 420.0], ["M7", 89.760, 420.0], ["M7", 95.160, 420.0], ["M7", 100.560, 420.0], ["M7", 105.960, 420.0], ["M7", 111.360, 420.0], ["M7", 116.760, 420.0], ["M7", 122.160, 420.0], ["M7", 127.560, 420.0], ["M7", 132.960, 420.0], ["M7", 138.360, 420.0], ["M7", 143.760, 420.0], ["M7", 149.160, 420.0], ["M7", 154.560, 420.0], ["M7", 159.960, 420.0], ["M7", 165.360, 420.0], ["M7", 170.760, 420.0], ["M7", 176.160, 420.0], ["M7", 181.560, 420.0], ["M7", 186.960, 420.0], ["M7", 192.360, 420.0], ["M7", 197.760, 420.0], ["M7", 203.160, 420.0], ["M7", 208.560, 420.0], ["M7", 213.960, 420.0], ["M7", 219.360, 420.0], ["M7", 224.760, 420.0], ["M7", 230.160, 420.0], ["M7", 235.560, 420.0], ["M7", 240.960, 420.0], ["M7", 246.360, 420.0], ["M7", 251.760, 420.0], ["M7", 257.160, 420.0], ["M7", 262.560, 420.0], ["M7", 267.960, 420.0], ["M7", 273.360, 420.0], ["M7", 278.760, 420.0], ["M7", 284.160, 420.0], ["M7", 289.560, 420.0], ["M7", 294.960, 420.0], ["M7", 300.360, 420.0], ["M7", 305.760, 420.0], ["M7", 311.160, 420.0], ["M7", 316.560, 420.0], ["M7", 321.960, 420.0], ["M7", 327.360, 420.0], ["M7", 332.760, 420.0], ["M7", 338.160, 420.0], ["M7", 343.560, 420.0], ["M7", 348.960, 420.0], ["M7", 354.360, 420.0], ["M7", 359.760, 420.0], ["M7", 365.160, 420.0], ["M7", 370.560, 420.0], ["M7", 375.960, 420.0], ["M7", 381.360, 420.0], ["M7", 386.760, 420.0], ["M7", 392.160, 420.0], ["M7", 397.560, 420.0], ["M7", 402.960, 420.0], ["M7", 408.360, 420.0], ["M7", 413.760, 420.0], ["M7", 419.160, 420.0], ["M7", 424.560, 420.0], ["M7", 427.260, 420.0], ["M7", 429.960, 420.0]]
sources.VSS = [["M7", 2.080, 40.0], ["M7", 7.480, 40.0], ["M7", 12.880, 40.0], ["M7", 18.280, 40.0], ["M7", 23.680, 40.0], ["M7", 29.080, 40.0], ["M7", 34.480, 40.0], ["M7", 39.880, 40.0], ["M7", 45.280, 40.0], ["M7", 50.680, 40.0], ["M7", 56.080, 40.0], ["M7", 61.480, 40.0], ["M7", 66.880, 40.0], ["M7", 72.280, 40.0], ["M7", 77.680, 40.0], ["M7", 83.080, 40.0], ["M7", 88.480, 40.0], ["M7", 93.880, 40.0], ["M7", 99.280, 40.0], ["M7", 104.680, 40.0], ["M7", 110.080, 40.0], ["M7", 115.480, 40.0], ["M7", 120.880, 40.0], ["M7", 126.280, 40.0], ["M7", 131.680, 40.0], ["M7", 137.080, 40.0], ["M7", 142.480, 40.0], ["M7", 147.880, 40.0], ["M7", 153.280, 40.0], ["M7", 158.680, 40.0], ["M7", 164.080, 40.0], ["M7", 169.480, 40.0], ["M7", 174.880, 40.0], ["M7", 180.280, 40.0], ["M7", 185.680, 40.0], ["M7", 191.080, 40.0], ["M7", 196.480, 40.0], ["M7", 201.880, 40.0], ["M7", 207.280, 40.0], ["M7", 212.680, 40.0], ["M7", 218.080, 40.0], ["M7", 223.480, 40.0], ["M7", 228.880, 40.0], ["M7", 234.280, 40.0], ["M7", 239.680, 40.0], ["M7", 245.080, 40.0], ["M7", 250.480, 40.0], ["M7", 255.880, 40.0], ["M7", 261.280, 40.0], ["M7", 266.680, 40.0], ["M7", 272.080, 40.0], ["M7", 277.480, 40.0], ["M7", 282.880, 40.0], ["M7", 288.280, 40.0], ["M7", 293.680, 40.0], ["M7", 299.080, 40.0], ["M7", 304.480, 40.0], ["M7", 309.880, 40.0], ["M7", 315.280, 40.0], ["M7", 320.680, 40.0], ["M7", 326.080, 40.0], ["M7", 331.480, 40.0], ["M7", 336.880, 40.0], ["M7", 342.280, 40.0], ["M7", 347.680, 40.0], ["M7", 353.080, 40.0], ["M7", 358.480, 40.0], ["M7", 363.880, 40.0], ["M7", 369.280, 40.0], ["M7", 374.680, 40.0], ["M7", 380.080, 40.0], ["M7", 385.480, 40.0], ["M7", 390.880, 40.0], ["M7", 396.280, 40.0], ["M7", 401.680, 40.0], ["M7", 407.080, 40.0], ["M7", 412.480, 40.0], ["M7", 417.880, 40.0], ["M7", 423.280, 40.0], ["M7", 425.980, 40.0], ["M7", 428.680, 40.0], ["M7", 2.080, 80.0], ["M7", 7.480, 80.0], ["M7", 12.880, 80.0], ["M7", 18.280, 80.0], ["M7", 23.680, 80.0], ["M7", 29.080, 80.0], ["M7", 34.480, 80.0], ["M7", 39.880, 80.0], ["M7", 45.280, 80.0], ["M7", 50.680, 80.0], ["M7", 56.080, 80.0], ["M7", 61.480, 80.0], ["M7", 66.880, 80.0], ["M7", 72.280, 80.0], ["M7", 77.680, 80.0], ["M7", 83.080, 80.0], ["M7", 88.480, 80.0], ["M7", 93.880, 80.0], ["M7", 99.280, 80.0], ["M7", 104.680, 80.0], ["M7", 110.080, 80.0], ["M7", 115.480, 80.0], ["M7", 120.880, 80.0], ["M7", 126.280, 80.0], ["M7", 131.680, 80.0], ["M7", 137.080, 80.0], ["M7", 142.480, 80.0], ["M7", 147.880, 80.0], ["M7", 153.280, 80.0], ["M7", 158.680, 80.0], ["M7", 164.080, 80.0], ["M7", 169.480, 80.0], ["M7", 174.880, 80.0], ["M7", 180.280, 80.0], ["M7", 185.680, 80.0], ["M7", 191.080, 80.0], ["M7", 196.480, 80.0], ["M7", 201.880, 80.0], ["M7", 207.280, 80.0], ["M7", 212.680, 80.0], ["M7", 218.080, 80.0], ["M7", 223.480, 80.0], ["M7", 228.880, 80.0], ["M7", 234.280, 80.0], ["M7", 239.680, 80.0], ["M7", 245.080, 80.0], ["M7", 250.480, 80.0], ["M7", 255.880, 80.0], ["M7", 261.280, 80.0], ["M7", 266.680, 80.0], ["M7", 272.080, 80.0], ["M7", 277.480, 80.0], ["M7", 282.880, 80.0], ["M7", 288.280, 80.0], ["M7", 293.680, 80.0], ["M7", 299.080, 80.0], ["M7", 304.480, 80.0], ["M7", 309.880, 80.0], ["M7", 315.280, 80.0], ["M7", 320.680, 80.0], ["M7", 326.080, 80.0], ["M7", 331.480, 80.0], ["M7", 336.880, 80.0], ["M7", 342.280, 80.0], ["M7", 347.680, 80.0], ["M7", 353.080, 80.0], ["M7", 358.480, 80.0], ["M7", 363.880, 80.0], ["M7", 369.280, 80.0], ["M7", 374.680, 80.0], ["M7", 380.080, 80.0], ["M7", 385.480, 80.0], ["M7", 390.880, 80.0], ["M7", 396.280, 80.0], ["M7", 401.680, 80.0], ["M7", 407.080, 80.0], ["M7", 412.480, 80.0], ["M7", 417.880, 80.0], ["M7", 423.280, 80.0], ["M7", 425.980, 80.0], ["M7", 428.680, 80.0], ["M7", 2.080, 120.0], ["M7", 7.480, 120.0], ["M7", 12.880, 120.0], ["M7", 18.280, 120.0], ["M7", 23.680, 120.0], ["M7", 29.080, 120.0], ["M7", 34.480, 120.0], ["M7", 39.880, 120.0], ["M7", 45.280, 120.0], ["M7", 50.680, 120.0], ["M7", 56.080, 120.0], ["M7", 61.480, 120.0], ["M7", 66.880, 120.0], ["M7", 72.280, 120.0], ["M7", 77.680, 120.0], ["M7", 83.080, 120.0], ["M7", 88.480, 120.0], ["M7", 93.880, 120.0], ["M7", 99.280, 120.0], ["M7", 104.680, 120.0], ["M7", 110.080, 120.0], ["M7", 115.480, 120.0], ["M7", 120.880, 120.0], ["M7", 126.280, 120.0], ["M7", 131.680, 120.0], ["M7", 137.080, 120.0], ["M7", 142.480, 120.0], ["M7", 147.880, 120.0], ["M7", 153.280, 120.0], ["M7", 158.680, 120.0], ["M7", 164.080, 120.0], ["M7", 169.480, 120.0], ["M7", 174.880, 120.0], ["M7", 180.280, 120.0], ["M7", 185.680, 120.0], ["M7", 191.080, 120.0], ["M7", 196.480, 120.0], ["M7", 201.880, 120.0], ["M7", 207.280, 120.0], ["M7", 212.680, 120.0], ["M7", 218.080, 120.0], ["M7", 223.480, 120.0], ["M7", 228.880, 120.0], ["M7", 234.280, 120.0], ["M7", 239.680, 120.0], ["M7", 245.080, 120.0], ["M7", 250.480, 120.0], ["M7", 255.880, 120.0], ["M7", 261.280, 120.0], ["M7", 266.680, 120.0], ["M7", 272.080, 120.0], ["M7", 277.480, 120.0], ["M7", 282.880, 120.0], ["M7", 288.280, 120.0], ["M7", 293.680, 120.0], ["M7", 299.080, 120.0], ["M7", 304.480, 120.0], ["M7", 309.880, 120.0], ["M7", 315.280, 120.0], ["M7", 320.680, 120.0], ["M7", 326.080, 120.0], ["M7", 331.480, 120.0], ["M7", 336.880, 120.0], ["M7", 342.280, 120.0], ["M7", 347.680, 120.0], ["M7", 353.080, 120.0], ["M7", 358.480, 120.0], ["M7", 363.880, 120.0], ["M7", 369.280, 120.0], ["M7", 374.680, 120.0], ["M7", 380.080, 120.0], ["M7", 385.480, 120.0], ["M7", 390.880, 120.0], ["M7", 396.280, 120.0], ["M7", 401.680, 120.0], ["M7", 407.080, 120.0], ["M7", 412.480, 120.0], ["M7", 417.880, 120.0], ["M7", 423.280, 120.0], ["M7", 425.980, 120.0], ["M7", 428.680, 120.0], ["M7", 2.080, 160.0], ["M7", 7.480, 160.0], ["M7", 12.880, 160.0], ["M7", 18.280, 160.0], ["M7", 23.680, 160.0], ["M7", 29.080, 160.0], ["M7", 34.480, 160.0], ["M7", 39.880, 160.0], ["M7", 45.280, 160.0], ["M7", 50.680, 160.0], ["M7", 56.080, 160.0], ["M7", 61.480, 160.0], ["M7", 66.880, 160.0], ["M7", 72.280, 160.0], ["M7", 77.680, 160.0], ["M7", 83.080, 160.0], ["M7", 88.480, 160.0], ["M7", 93.880, 160.0], ["M7", 99.280, 160.0], ["M7", 104.680, 160.0], ["M7", 110.080, 160.0], ["M7", 115.480, 160.0], ["M7", 120.880, 160.0], ["M7", 126.280, 160.0], ["M7", 131.680, 160.0], ["M7", 137.080, 160.0], ["M7", 142.480, 160.0], ["M7", 147.880, 160.0], ["M7", 153.280, 160.0], ["M7", 158.680, 160.0], ["M7", 164.080, 160.0], ["M7", 169.480, 160.0], ["M7", 174.880, 160.0], ["M7", 180.280, 160.0], ["M7", 185.680, 160.0], ["M7", 191.080, 160.0], ["M7", 196.480, 160.0], ["M7", 201.880, 160.0], ["M7", 207.280, 160.0], ["M7", 212.680, 160.0], ["M7", 218.080, 160.0], ["M7", 223.480, 160.0], ["M7", 228.880, 160.0], ["M7", 234.280, 160.0], ["M7", 239.680, 160.0], ["M7", 245.080, 160.0], ["M7", 250.480, 160.0], ["M7", 255.880, 160.0], ["M7", 261.280, 160.0], ["M7", 266.680, 160.0], ["M7", 272.080, 160.0], ["M7", 277.480, 160.0], ["M7", 282.880, 160.0], ["M7", 288.280, 160.0], ["M7", 293.680, 160.0], ["M7", 299.080, 160.0], ["M7", 304.480, 160.0], ["M7", 309.880, 160.0], ["M7", 315.280, 160.0], ["M7", 320.680, 160.0], ["M7", 326.080, 160.0], ["M7", 331.480, 160.0], ["M7", 336.880, 160.0], ["M7", 342.280, 160.0], ["M7", 347.680, 160.0], ["M7", 353.080, 160.0], ["M7", 358.480, 160.0], ["M7", 363.880, 160.0], ["M7", 369.280, 160.0], ["M7", 374.680, 160.0], ["M7", 380.080, 160.0], ["M7", 385.480, 160.0], ["M7", 390.880, 160.0], ["M7", 396.280, 160.0], ["M7", 401.680, 160.0], ["M7", 407.080, 160.0], ["M7", 412.480, 160.0], ["M7", 417.880, 160.0], ["M7", 423.280, 160.0], ["M7", 425.980, 160.0], ["M7", 428.680, 160.0], ["M7", 2.080, 200.0], ["M7", 7.480, 200.0], ["M7", 12.880, 200.0], ["M7", 18.280, 200.0], ["M7", 23.680, 200.0], ["M7", 29.080, 200.0], ["M7", 34.480, 200.0], ["M7", 39.880, 200.0], ["M7", 45.280, 200.0], ["M7", 50.680, 200.0], ["M7", 56.080, 200.0], ["M7", 61.480, 200.0], ["M7", 66.880, 200.0], ["M7", 72.280, 200.0], ["M7", 77.680, 200.0], ["M7", 83.080, 200.0], ["M7", 88.480, 200.0], ["M7", 93.880, 200.0], ["M7", 99.280, 200.0], ["M7", 104.680, 200.0], ["M7", 110.080, 200.0], ["M7", 115.480, 200.0], ["M7", 120.880, 200.0], ["M7", 126.280, 200.0], ["M7", 131.680, 200.0], ["M7", 137.080, 200.0], ["M7", 142.480, 200.0], ["M7", 147.880, 200.0], ["M7", 153.280, 200.0], ["M7", 158.680, 200.0], ["M7", 164.080, 200.0], ["M7", 169.480, 200.0], ["M7", 174.880, 200.0], ["M7", 180.280, 200.0], ["M7", 185.680, 200.0], ["M7", 191.080, 200.0], ["M7", 196.480, 200.0], ["M7", 201.880, 200.0], ["M7", 207.280, 200.0], ["M7", 212.680, 200.0], ["M7", 218.080, 200.0], ["M7", 223.480, 200.0], ["M7", 228.880, 200.0], ["M7", 234.280, 200.0], ["M7", 239.680, 200.0], ["M7", 245.080, 200.0], ["M7", 250.480, 200.0], ["M7", 255.880, 200.0], ["M7", 261.280, 200.0], ["M7", 266.680, 200.0], ["M7", 272.080, 200.0], ["M7", 277.480, 200.0], ["M7", 282.880, 200.0], ["M7", 288.280, 200.0], ["M7", 293.680, 200.0], ["M7", 299.080, 200.0], ["M7", 304.480, 200.0], ["M7", 309.880, 200.0], ["M7", 315.280, 200.0], ["M7", 320.680, 200.0], ["M7", 326.080, 200.0], ["M7", 331.480, 200.0], ["M7", 336.880, 200.0], ["M7", 342.280, 200.0], ["M7", 347.680, 200.0], ["M7", 353.080, 200.0], ["M7", 358.480, 200.0], ["M7", 363.880, 200.0], ["M7", 369.280, 200.0], ["M7", 374.680, 200.0], ["M7", 380.080, 200.0], ["M7", 385.480, 200.0], ["M7", 390.880, 200.0], ["M7", 396.280, 200.0], ["M7", 401.680, 200.0], ["M7", 407.080, 200.0], ["M7", 412.480, 200.0], ["M7", 417.880, 200.0], ["M7", 423.280, 200.0], ["M7", 425.980, 200.0], ["M7", 428.680, 200.0], ["M7", 2.080, 240.0], ["M7", 7.480, 240.0], ["M7", 12.880, 240.0], ["M7", 18.280, 240.0], ["M7", 23.680, 240.0], ["M7", 29.080, 240.0], ["M7", 34.480, 240.0], ["M7", 39.880, 240.0], ["M7", 45.280, 240.0], ["M7", 50.680, 240.0], ["M7", 56.080, 240.0], ["M7", 61.480, 240.0], ["M7", 66.880, 240.0], ["M7", 72.280, 240.0], ["M7", 77.680, 240.0], ["M7", 83.080, 240.0], ["M7", 88.480, 240.0], ["M7", 93.880, 240.0], ["M7", 99.280, 240.0], ["M7", 104.680, 240.0], ["M7", 110.080, 240.0], ["M7", 115.480, 240.0], ["M7", 120.880, 240.0], ["M7", 126.280, 240.0], ["M7", 131.680, 240.0], ["M7", 137.080, 240.0], ["M7", 142.480, 240.0], ["M7", 147.880, 240.0], ["M7", 153.280, 240.0], ["M7", 158.680, 240.0], ["M7", 164.080, 240.0], ["M7", 169.480, 240.0], ["M7", 174.880, 240.0], ["M7", 180.280, 240.0], ["M7", 185.680, 240.0], ["M7", 191.080, 240.0], ["M7", 196.480, 240.0], ["M7", 201.880, 240.0], ["M7", 207.280, 240.0], ["M7", 212.680, 240.0], ["M7", 218.080, 240.0], ["M7", 223.480, 240.0], ["M7", 228.880, 240.0], ["M7", 234.280, 240.0], ["M7", 239.680, 240.0], ["M7", 245.080, 240.0], ["M7", 250.480, 240.0], ["M7", 255.880, 240.0], ["M7", 261.280, 240.0], ["M7", 266.680, 240.0], ["M7", 272.080, 240.0], ["M7", 277.480, 240.0], ["M7", 282.880, 240.0], ["M7", 288.280, 240.0], ["M7", 293.680, 240.0], ["M7", 299.080, 240.0], ["M7", 304.480, 240.0], ["M7", 309.880, 240.0], ["M7", 315.280, 240.0], ["M7", 320.680, 240.0], ["M7", 326.080, 240.0], ["M7", 331.480, 240.0], ["M7", 336.880, 240.0], ["M7", 342.280, 240.0], ["M7", 347.680, 240.0], ["M7", 353.080, 240.0], ["M7", 358.480, 240.0], ["M7", 363.880, 240.0], ["M7", 369.280, 240.0], ["M7", 374.680, 240.0], ["M7", 380.080, 240.0], ["M7", 385.480, 240.0], ["M7", 390.880, 240.0], ["M7", 396.280, 240.0], ["M7", 401.680, 240.0], ["M7", 407.080, 240.0], ["M7", 412.480, 240.0], ["M7", 417.880, 240.0], ["M7", 423.280, 240.0], ["M7", 425.980, 240.0], ["M7", 428.680, 240.0], ["M7", 2.080, 280.0], ["M7", 7.480, 280.0], ["M7", 12.880, 280.0], ["M7", 18.280, 280.0], ["M7", 23.680, 280.0], ["M7", 29.080, 280.0], ["M7", 34.480, 280.0], ["M7", 39.880, 280.0], ["M7", 45.280, 280.0], ["M7", 50.680, 280.0], ["M7", 56.080, 280.0], ["M7", 61.480, 280.0], ["M7", 66.880, 280.0], ["M7", 72.280, 280.0], ["M7", 77.680, 280.0], ["M7", 83.080, 280.0], ["M7", 88.480, 280.0], ["M7", 93.880, 280.0], ["M7", 99.280, 280.0], ["M7", 104.680, 280.0], ["M7", 110.080, 280.0], ["M7", 115.480, 280.0], ["M7", 120.880, 280.0], ["M7", 126.280, 280.0], ["M7", 131.680, 280.0], ["M7", 137.080, 280.0], ["M7", 142.480, 280.0], ["M7", 147.880, 280.0], ["M7", 153.280, 280.0], ["M7", 158.680, 280.0], ["M7", 164.080, 280.0], ["M7", 169.480, 280.0], ["M7", 174.880, 280.0], ["M7", 180.280, 280.0], ["M7", 185.680, 280.0], ["M7", 191.080, 280.0], ["M7", 196.480, 280.0], ["M7", 201.880, 280.0], ["M7", 207.280, 280.0], ["M7", 212.680, 280.0], ["M7", 218.080, 280.0], ["M7", 223.480, 280.0], ["M7", 228.880, 280.0], ["M7", 234.280, 280.0], ["M7", 239.680, 280.0], ["M7", 245.080, 280.0], ["M7", 250.480, 280.0], ["M7", 255.880, 280.0], ["M7", 261.280, 280.0], ["M7", 266.680, 280.0], ["M7", 272.080, 280.0], ["M7", 277.480, 280.0], ["M7", 282.880, 280.0], ["M7", 288.280, 280.0], ["M7", 293.680, 280.0], ["M7", 299.080, 280.0], ["M7", 304.480, 280.0], ["M7", 309.880, 280.0], ["M7", 315.280, 280.0], ["M7", 320.680, 280.0], ["M7", 326.080, 280.0], ["M7", 331.480, 280.0], ["M7", 336.880, 280.0], ["M7", 342.280, 280.0], ["M7", 347.680, 280.0], ["M7", 353.080, 280.0], ["M7", 358.480, 280.0], ["M7", 363.880, 280.0], ["M7", 369.280, 280.0], ["M7", 374.680, 280.0], ["M7", 380.080, 280.0], ["M7", 385.480, 280.0], ["M7", 390.880, 280.0], ["M7", 396.280, 280.0], ["M7", 401.680, 280.0], ["M7", 407.080, 280.0], ["M7", 412.480, 280.0], ["M7", 417.880, 280.0], ["M7", 423.280, 280.0], ["M7", 425.980, 280.0], ["M7", 428.680, 280.0], ["M7", 2.080, 320.0], ["M7", 7.480, 320.0], ["M7", 12.880, 320.0], ["M7", 18.280, 320.0], ["M7", 23.680, 320.0], ["M7", 29.080, 320.0], ["M7", 34.480, 320.0], ["M7", 39.880, 320.0], ["M7", 45.280, 320.0], ["M7", 50.680, 320.0], ["M7", 56.080, 320.0], ["M7", 61.480, 320.0], ["M7", 66.880, 320.0], ["M7", 72.280, 320.0], ["M7", 77.680, 320.0], ["M7", 83.080, 320.0], ["M7", 88.480, 320.0], ["M7", 93.880, 320.0], ["M7", 99.280, 320.0], ["M7", 104.680, 320.0], ["M7", 110.080, 320.0], ["M7", 115.480, 320.0], ["M7", 120.880, 320.0], ["M7", 126.280, 320.0], ["M7", 131.680, 320.0], ["M7", 137.080, 320.0], ["M7", 142.480, 320.0], ["M7", 147.880, 320.0], ["M7", 153.280, 320.0], ["M7", 158.680, 320.0], ["M7", 164.080, 320.0], ["M7", 169.480, 320.0], ["M7", 174.880, 320.0], ["M7", 180.280, 320.0], ["M7", 185.680, 320.0], ["M7", 191.080, 320.0], ["M7", 196.480, 320.0], ["M7", 201.880, 320.0], ["M7", 207.280, 320.0], ["M7", 212.680, 320.0], ["M7", 218.080, 320.0], ["M7", 223.480, 320.0], ["M7", 228.880, 320.0], ["M7", 234.280, 320.0], ["M7", 239.680, 320.0], ["M7", 245.080, 320.0], ["M7", 250.480, 320.0], ["M7", 255.880, 320.0], ["M7", 261.280, 320.0], ["M7", 266.680, 320.0], ["M7", 272.080, 320.0], ["M7", 277.480, 320.0], ["M7", 282.880, 320.0], ["M7", 288.280, 320.0], ["M7", 293.680, 320.0], ["M7", 299.080, 320.0], ["M7", 304.480, 320.0], ["M7", 309.880, 320.0], ["M7", 315.280, 320.0], ["M7", 320.680, 320.0], ["M7", 326.080, 320.0], ["M7", 331.480, 320.0], ["M7", 336.880, 320.0], ["M7", 342.280, 320.0], ["M7", 347.680, 320.0], ["M7", 353.080, 320.0], ["M7", 358.480, 320.0], ["M7", 363.880, 320.0], ["M7", 369.280, 320.0], ["M7", 374.680, 320.0], ["M7", 380.080, 320.0], ["M7", 385.480, 320.0], ["M7", 390.880, 320.0], ["M7", 396.280, 320.0], ["M7", 401.680, 320.0], ["M7", 407.080, 320.0], ["M7", 412.480, 320.0], ["M7", 417.880, 320.0], ["M7", 423.280, 320.0], ["M7", 425.980, 320.0], ["M7", 428.680, 320.0], ["M7", 2.080, 360.0], ["M7", 7.480, 360.0], ["M7", 12.880, 360.0], ["M7", 18.280, 360.0], ["M7", 23.680, 360.0], ["M7", 29.080, 360.0], ["M7", 34.480, 360.0], ["M7", 39.880, 360.0], ["M7", 45.280, 360.0], ["M7", 50.680, 360.0], ["M7", 56.080, 360.0], ["M7", 61.480, 360.0], ["M7", 66.880, 360.0], ["M7", 72.280, 360.0], ["M7", 77.680, 360.0], ["M7", 83.080, 360.0], ["M7", 88.480, 360.0], ["M7", 93.880, 360.0], ["M7", 99.280, 360.0], ["M7", 104.680, 360.0], ["M7", 110.080, 360.0], ["M7", 115.480, 360.0], ["M7", 120.880, 360.0], ["M7", 126.280, 360.0], ["M7", 131.680, 360.0], ["M7", 137.080, 360.0], ["M7", 142.480, 360.0], ["M7", 147.880, 360.0], ["M7", 153.280, 360.0], ["M7", 158.680, 360.0], ["M7", 164.080, 360.0], ["M7", 169.480, 360.0], ["M7", 174.880, 360.0], ["M7", 180.280, 360.0], ["M7", 185.680, 360.0], ["M7", 191.080, 360.0], ["M7", 196.480, 360.0], ["M7", 201.880, 360.0], ["M7", 207.280, 360.0], ["M7", 212.680, 360.0], ["M7", 218.080, 360.0], ["M7", 223.480, 360.0], ["M7", 228.880, 360.0], ["M7", 234.280, 360.0], ["M7", 239.680, 360.0], ["M7", 245.080, 360.0], ["M7", 250.480, 360.0], ["M7", 255.880, 360.0], ["M7", 261.280, 360.0], ["M7", 266.680, 360.0], ["M7", 272.080, 360.0], ["M7", 277.480, 360.0], ["M7", 282.880, 360.0], ["M7", 288.280, 360.0], ["M7", 293.680, 360.0], ["M7", 299.080, 360.0], ["M7", 304.480, 360.0], ["M7", 309.880, 360.0], ["M7", 315.280, 360.0], ["M7", 320.680, 360.0], ["M7", 326.080, 360.0], ["M7", 331.480, 360.0], ["M7", 336.880, 360.0], ["M7", 342.280, 360.0], ["M7", 347.680, 360.0], ["M7", 353.080, 360.0], ["M7", 358.480, 360.0], ["M7", 363.880, 360.0], ["M7", 369.280, 360.0], ["M7", 374.680, 360.0], ["M7", 380.080, 360.0], ["M7", 385.480, 360.0], ["M7", 390.880, 360.0], ["M7", 396.280, 360.0], ["M7", 401.680, 360.0], ["M7", 407.080, 360.0], ["M7", 412.480, 360.0], ["M7", 417.880, 360.0], ["M7", 423.280, 360.0], ["M7", 425.980, 360.0], ["M7", 428.680, 360.0], ["M7", 2.080, 400.0], ["M7", 7.480, 400.0], ["M7", 12.880, 400.0], ["M7", 18.280, 400.0], ["M7", 23.680, 400.0], ["M7", 29.080, 400.0], ["M7", 34.480, 400.0], ["M7", 39.880, 400.0], ["M7", 45.280, 400.0], ["M7", 50.680, 400.0], ["M7", 56.080, 400.0], ["M7", 61.480, 400.0], ["M7", 66.880, 400.0], ["M7", 72.280, 400.0], ["M7", 77.680, 400.0], ["M7", 83.080, 400.0], ["M7", 88.480, 400.0], ["M7", 93.880, 400.0], ["M7", 99.280, 400.0], ["M7", 104.680, 400.0], ["M7", 110.080, 400.0], ["M7", 115.480, 400.0], ["M7", 120.880, 400.0], ["M7", 126.280, 400.0], ["M7", 131.680, 400.0], ["M7", 137.080, 400.0], ["M7", 142.480, 400.0], ["M7", 147.880, 400.0], ["M7", 153.280, 400.0], ["M7", 158.680, 400.0], ["M7", 164.080, 400.0], ["M7", 169.480, 400.0], ["M7", 174.880, 400.0], ["M7", 180.280, 400.0], ["M7", 185.680, 400.0], ["M7", 191.080, 400.0], ["M7", 196.480, 400.0], ["M7", 201.880, 400.0], ["M7", 207.280, 400.0], ["M7", 212.680, 400.0], ["M7", 218.080, 400.0], ["M7", 223.480, 400.0], ["M7", 228.880, 400.0], ["M7", 234.280, 400.0], ["M7", 239.680, 400.0], ["M7", 245.080, 400.0], ["M7", 250.480, 400.0], ["M7", 255.880, 400.0], ["M7", 261.280, 400.0], ["M7", 266.680, 400.0], ["M7", 272.080, 400.0], ["M7", 277.480, 400.0], ["M7", 282.880, 400.0], ["M7", 288.280, 400.0], ["M7", 293.680, 400.0], ["M7", 299.080, 400.0], ["M7", 304.480, 400.0], ["M7", 309.880, 400.0], ["M7", 315.280, 400.0], ["M7", 320.680, 400.0], ["M7", 326.080, 400.0], ["M7", 331.480, 400.0], ["M7", 336.880, 400.0], ["M7", 342.280, 400.0], ["M7", 347.680, 400.0], ["M7", 353.080, 400.0], ["M7", 358.480, 400.0], ["M7", 363.880, 400.0], ["M7", 369.280, 400.0], ["M7", 374.680, 400.0], ["M7", 380.080, 400.0], ["M7", 385.480, 400.0], ["M7", 390.880, 400.0], ["M7", 396.280, 400.0], ["M7", 401.680, 400.0], ["M7", 407.080, 400.0], ["M7", 412.480, 400.0], ["M7", 417.880, 400.0], ["M7", 423.280, 400.0], ["M7", 425.980, 400.0], ["M7", 428.680, 400.0]]
